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
    set output [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach it [$output getITerms] {
      if {![$it isOutputSignal]} { lappend sinks [list [lindex [[$it getInst] getLocation] 0] [lindex [[$it getInst] getLocation] 1] $it] }
    }
    if {[llength $sinks] < 2} continue
    set xs [lmap s $sinks {lindex $s 0}]
    set ys [lmap s $sinks {lindex $s 1}]
    set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lsort -integer -index $index $sinks]
    set moved [lrange $sorted [expr {[llength $sorted] / 2}] end]

    set suffix 1
    while {[$block findInst "[$gate getName]_split_$suffix"] ne "NULL"} { incr suffix }
    set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_split_$suffix"]
    set x [expr {int([tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap s $moved {lindex $s 0}]]] / [llength $moved])}]
    set y [expr {int([tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap s $moved {lindex $s 1}]]] / [llength $moved])}]
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    foreach pin {CLK GATE SCE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block "[$output getName]_split_net_$suffix"]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    foreach s $moved {
      set it [lindex $s 2]
      $it disconnect
      $it connect $net
    }
  }
  return [llength $gates]
}
