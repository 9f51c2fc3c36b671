# Halve the registers of every clock gate whose output edge is slower than
# the limit at slow, onto a copy of the gate placed among the moved half.
# The clock gate has a single drive strength, and sign-off holds register
# clock pins to 150 ps at the typical corner, about 0.23 ns at slow.
proc ::split_slow_gates {limit} {
  set block [ord::get_db_block]
  set gates {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
    set slew [get_property [get_pins "[$inst getName]/GCLK"] slew_max]
    if {$slew > $limit} { lappend gates $inst }
  }
  foreach gate $gates {
    ::split_gate $gate
  }
  return [llength $gates]
}

# Moves the half of a gate's registers on the far side of its box onto a copy
# of the gate placed among them; returns the copy, or "" for a gate with one
# register.
proc ::split_gate {gate} {
  set block [ord::get_db_block]
  set output [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach it [$output getITerms] {
    if {![$it isOutputSignal]} { lappend sinks [list [lindex [[$it getInst] getLocation] 0] [lindex [[$it getInst] getLocation] 1] $it] }
  }
  if {[llength $sinks] < 2} { return "" }
  set xs [lmap s $sinks {lindex $s 0}]
  set ys [lmap s $sinks {lindex $s 1}]
  set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -integer -index $index $sinks]
  set moved [lrange $sorted [expr {[llength $sorted] / 2}] end]

  set suffix 1
  while {[$block findInst "[$gate getName]_split_$suffix"] ne "NULL"} { incr suffix }
  set x [expr {int([tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap s $moved {lindex $s 0}]]] / [llength $moved])}]
  set y [expr {int([tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap s $moved {lindex $s 1}]]] / [llength $moved])}]
  set copy [::copy_gate $gate "[$gate getName]_split_$suffix" "[$output getName]_split_net_$suffix" $x $y \
    [lmap s $moved {lindex $s 2}]]
  return $copy
}

# A copy of a clock gate named NAME at X Y (database units), on the gate's
# clock, enable and test enable, driving the clock net NET_NAME to SINKS
# (iterms taken off their nets). The tree stage (bfi/gate_clones.tcl) and the
# base rounds make their copies with it.
proc ::copy_gate {gate name net_name x y sinks} {
  set block [ord::get_db_block]
  set copy [odb::dbInst_create $block [$gate getMaster] $name]
  $copy setLocation $x $y
  $copy setPlacementStatus PLACED
  foreach pin {CLK GATE SCE} {
    [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
  }
  set net [odb::dbNet_create $block $net_name]
  $net setSigType CLOCK
  [$copy findITerm GCLK] connect $net
  foreach it $sinks {
    $it disconnect
    $it connect $net
  }
  return $copy
}
