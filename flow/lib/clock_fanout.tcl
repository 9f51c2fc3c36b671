# Clock nets over the Liberty fanout limit. Halving a clock gate adds a load
# to the net that clocks the gate, so the base rounds (bfi/eco.tcl and
# lib/clock_balance.tcl) call ::split_clock_fanout right after each halving
# step, and the third base round (bfi/clock_fanout.tcl) calls it once more.
# Each net over the limit has its loads cut across the longer side of their
# box into groups of at most the limit; the first stays on the driver and
# each other gets a copy of the driving cell, on the same input net, at the
# group's centre. A copy adds a load to that input net, which is then split
# in the next pass if it goes over the limit.

# default_max_fanout of the slow standard-cell Liberty
proc ::clock_fanout_limit {} {
  set lib_file $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  set channel [open $lib_file]
  set head [read $channel 20000]
  close $channel
  if {![regexp {default_max_fanout\s*:\s*([0-9.]+)} $head -> limit]} {
    error "clock_fanout: no default_max_fanout in $lib_file"
  }
  return [expr {int($limit)}]
}

namespace eval ::clock_fanout {}

# loads that count towards fanout: every input but an antenna diode's
proc ::clock_fanout::loads {net} {
  set loads {}
  foreach it [$net getITerms] {
    if {[$it isOutputSignal]} continue
    if {[string match sg13g2_antennanp* [[[$it getInst] getMaster] getName]]} continue
    lappend loads $it
  }
  return $loads
}

proc ::clock_fanout::driver {net} {
  foreach it [$net getITerms] {
    if {[$it isOutputSignal]} { return [$it getInst] }
  }
  error "clock_fanout: [$net getName] has no driver"
}

proc ::clock_fanout::over {limit} {
  set over {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    if {[llength [loads $net]] > $limit} { lappend over $net }
  }
  return $over
}

# a free name STEM_fanout_N for an instance or a net
proc ::clock_fanout::free_name {stem kind} {
  set block [ord::get_db_block]
  set n 1
  while {1} {
    set name "${stem}_fanout_$n"
    set found [expr {$kind eq "inst" ? [$block findInst $name] : [$block findNet $name]}]
    if {$found eq "NULL"} { return $name }
    incr n
  }
}

# Splits every clock net over LIMIT; returns the number of copies made.
proc ::split_clock_fanout {limit} {
  set block [ord::get_db_block]
  set copies 0
  for {set pass 1} {$pass <= 4} {incr pass} {
    set over [::clock_fanout::over $limit]
    if {![llength $over]} { return $copies }
    puts "clock_fanout: pass $pass, [llength $over] clock nets over the fanout limit of $limit"
    foreach net $over {
      set loads [::clock_fanout::loads $net]
      set driver [::clock_fanout::driver $net]
      set master [$driver getMaster]
      if {![string match sg13g2_buf_* [$master getName]] && ![string match sg13g2_dlygate* [$master getName]]} {
        error "clock_fanout: [$net getName] is driven by [$driver getName] ([$master getName]), not a buffer"
      }
      set keyed {}
      foreach it $loads {
        lassign [[$it getInst] getLocation] x y
        lappend keyed [list $x $y $it]
      }
      set xs [lmap k $keyed {lindex $k 0}]
      set ys [lmap k $keyed {lindex $k 1}]
      set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
      set sorted [lsort -integer -index $index $keyed]
      set groups [expr {([llength $sorted] + $limit - 1) / $limit}]
      set size [expr {([llength $sorted] + $groups - 1) / $groups}]
      set input [[$driver findITerm A] getNet]
      for {set g 1} {$g < $groups} {incr g} {
        set group [lrange $sorted [expr {$g * $size}] [expr {($g + 1) * $size - 1}]]
        set x [expr {int([::tcl::mathop::+ {*}[lmap k $group {lindex $k 0}]] / double([llength $group]))}]
        set y [expr {int([::tcl::mathop::+ {*}[lmap k $group {lindex $k 1}]] / double([llength $group]))}]
        set copy [odb::dbInst_create $block $master [::clock_fanout::free_name [$driver getName] inst]]
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
        [$copy findITerm A] connect $input
        set out [odb::dbNet_create $block [::clock_fanout::free_name [$net getName] net]]
        $out setSigType CLOCK
        [$copy findITerm X] connect $out
        foreach k $group {
          set it [lindex $k 2]
          $it disconnect
          $it connect $out
        }
        incr copies
      }
      puts "clock_fanout: [$net getName] ([$driver getName], [$master getName]) with [llength $loads] loads in $groups groups"
    }
  }
  set over [::clock_fanout::over $limit]
  if {[llength $over]} {
    error "clock_fanout: [llength $over] clock nets still over the fanout limit after 4 passes, [[lindex $over 0] getName] first"
  }
  return $copies
}
