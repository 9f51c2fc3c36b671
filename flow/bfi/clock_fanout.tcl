# Third base round: clock nets over the Liberty fanout limit. The rounds
# before it halve clock gates (for their edge, and the latest for the skew
# repair), and each copy adds a load to the net that clocks the gate: on the
# second round's database of run r22 seven leaf nets drove 9 to 14 gates
# against the kit's default_max_fanout of 8. Each such net's loads are cut
# across the longer side of their box into groups of at most the limit; the
# first stays on the driver and each other gets a copy of the driving buffer,
# on the same input net, at the group's centre. The round then routes what
# changed, as the other rounds do. ECO_SOURCE names the variant that is read.
source $::env(SCRIPTS_DIR)/load.tcl
load_design ../$::env(ECO_SOURCE)/6_final.odb ../$::env(ECO_SOURCE)/6_final.sdc

source [file join $::env(DESIGN_DIR) .. lib round.tcl]
set block [ord::get_db_block]
set before [::round::net_pins]

set lib_file $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set channel [open $lib_file]
set head [read $channel 20000]
close $channel
if {![regexp {default_max_fanout\s*:\s*([0-9.]+)} $head -> limit]} { error "clock_fanout: no default_max_fanout in $lib_file" }
set limit [expr {int($limit)}]

# loads that count towards fanout: every input but an antenna diode's
proc fanout_loads {net} {
  set loads {}
  foreach it [$net getITerms] {
    if {[$it isOutputSignal]} continue
    if {[string match sg13g2_antennanp* [[[$it getInst] getMaster] getName]]} continue
    lappend loads $it
  }
  return $loads
}

proc driver_of {net} {
  foreach it [$net getITerms] {
    if {[$it isOutputSignal]} { return [$it getInst] }
  }
  error "clock_fanout: [$net getName] has no driver"
}

set over {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  if {[llength [fanout_loads $net]] > $limit} { lappend over $net }
}
puts "clock_fanout: [llength $over] clock nets over the fanout limit of $limit"

set locked [::round::begin]
set copies 0
foreach net $over {
  set loads [fanout_loads $net]
  set driver [driver_of $net]
  set master [$driver getMaster]
  if {![string match sg13g2_buf_* [$master getName]]} {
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
    set copy [odb::dbInst_create $block $master "[$driver getName]_fanout_$g"]
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    [$copy findITerm A] connect $input
    set out [odb::dbNet_create $block "[$net getName]_fanout_$g"]
    $out setSigType CLOCK
    [$copy findITerm X] connect $out
    foreach k $group {
      set it [lindex $k 2]
      $it disconnect
      $it connect $out
    }
    incr copies
  }
  if {[llength [fanout_loads $input]] > $limit} {
    error "clock_fanout: [$input getName] now drives [llength [fanout_loads $input]] loads, over $limit"
  }
  puts "clock_fanout: [$net getName] ([$driver getName], [$master getName]) with [llength $loads] loads in $groups groups"
}
puts "clock_fanout: $copies buffer copies"
global_connect

::round::unlock $locked
detailed_placement
check_placement

set touched [::round::release_changed $before]
puts "clock_fanout: $touched nets to route again"
lassign [::round::finish $touched $::env(REPORTS_DIR)/6_eco_drc.rpt] new_diodes violations
puts "clock_fanout: $new_diodes antenna diodes after routing, $violations antenna violations left"

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
