source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] .. lib clocks.tcl]
load_design 4_1_cts.odb 3_place.sdc
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set corner slow

proc register_mean {clock corner} {
  lassign [::bfi_clocks::stats [::bfi_clocks::registers $clock $corner]] n lo mean hi
  return $mean
}

# macro clocks
# Each A_CLK was taken off core_clk before the tree was built. A buffer at the
# pin now drives it from a nearby tree net, chosen so that the macro is clocked
# MACRO_CLOCK_LEAD ns (slow corner) ahead of the register mean. The macros'
# input hold, up to about 1 ns at the slow corner, is then met without hold
# buffers, and the read path gains the same time (design review R9).
set lead $::env(MACRO_CLOCK_LEAD)
set target [expr {[register_mean core_clk $corner] - $lead}]
puts [format "cts_schedule: macro A_CLK target %.3f ns at %s" $target $corner]

# tree nets with at most 7 loads and their driver's arrival
set taps {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  set loads 0
  foreach it [$net getITerms] {
    if {[$it isOutputSignal]} { set driver $it } else { incr loads }
  }
  if {$driver eq "" || $loads > 7} continue
  set inst [$driver getInst]
  if {![string match "clkbuf_*core_clk*" [$inst getName]]} continue
  set a [::bfi_clocks::arrivals [get_pins "[$inst getName]/[[$driver getMTerm] getName]"] $corner]
  if {![dict exists $a core_clk]} continue
  lassign [$inst getLocation] x y
  lappend taps [list $net [dict get $a core_clk] $x $y]
}
puts "cts_schedule: [llength $taps] tree nets can take one more load"

# buffer site: in front of A_CLK, just outside the macro's pin edge
proc buffer_site {inst} {
  set pin [[$inst findITerm A_CLK] getBBox]
  set box [$inst getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set step 15120
  if {abs($y - [$box yMax]) < abs($y - [$box yMin])} {
    return [list $x [expr {[$box yMax] + $step}]]
  }
  return [list $x [expr {[$box yMin] - $step}]]
}

proc connect_macro {inst net} {
  set block [ord::get_db_block]
  regsub -all {[^A-Za-z0-9]} [$inst getName] _ tag
  set buffer [$block findInst "macro_clkbuf_$tag"]
  if {$buffer eq "NULL"} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] "macro_clkbuf_$tag"]
    lassign [buffer_site $inst] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set out [odb::dbNet_create $block "macro_clk_$tag"]
    $out setSigType CLOCK
    [$buffer findITerm X] connect $out
    [$inst findITerm A_CLK] connect $out
  }
  set input [$buffer findITerm A]
  if {[$input getNet] ne "NULL"} { $input disconnect }
  $input connect $net
}

# the offset of a tap's arrival from the target: the driver's arrival plus
# the measured delay beyond it, or 0.3 ns before the first measurement
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {[[$inst findITerm A_CLK] getNet] ne "NULL"} { error "cts_schedule: [$inst getName]/A_CLK is already connected" }
  lappend macros $inst
  set beyond([$inst getName]) 0.3
  set reach([$inst getName]) [expr {400 * $dbu}]
}
if {[llength $macros] != 10} { error "cts_schedule: [llength $macros] unconnected macro clocks, expected 10" }

# a macro still off its target looks 300 um further in the next round
for {set round 0} {$round < 6} {incr round} {
  set used {}
  set changed 0
  foreach inst $macros {
    set name [$inst getName]
    lassign [buffer_site $inst] bx by
    set best ""
    while {$best eq ""} {
      foreach tap $taps {
        lassign $tap net t x y
        if {abs($x - $bx) + abs($y - $by) > $reach($name)} continue
        if {[dict exists $used [$net getName]]} continue
        set err [expr {abs($t + $beyond($name) - $target)}]
        if {$best eq "" || $err < [lindex $best 0]} { set best [list $err $net $t] }
      }
      # none free within reach: look 300 um further, up to the die's width
      if {$best eq ""} {
        if {$reach($name) > [[$block getDieArea] dx]} { error "cts_schedule: no free tree net for $name" }
        set reach($name) [expr {$reach($name) + 300 * $dbu}]
      }
    }
    lassign $best err net t
    dict set used [$net getName] 1
    set tap_arrival($name) $t
    set buffer [$block findInst "macro_clkbuf_[regsub -all {[^A-Za-z0-9]} $name _]"]
    if {$buffer eq "NULL" || [[[$buffer findITerm A] getNet] getName] ne [$net getName]} {
      connect_macro $inst $net
      incr changed
    }
  }
  if {!$changed && $round > 0} {
    foreach inst $macros {
      set name [$inst getName]
      if {$off($name)} { set reach($name) [expr {$reach($name) + 300 * $dbu}] }
    }
    continue
  }
  detailed_placement
  estimate_parasitics -placement
  set mean [register_mean core_clk $corner]
  set target [expr {$mean - $lead}]
  set worst 0.0
  foreach inst $macros {
    set name [$inst getName]
    set t [::bfi_clocks::arrival [get_pins "$name/A_CLK"] core_clk $corner]
    set beyond($name) [expr {$t - $tap_arrival($name)}]
    set worst [expr {max($worst, abs($t - $target))}]
    set off($name) [expr {abs($t - $target) > 0.1}]
    if {$off($name)} { set reach($name) [expr {$reach($name) + 300 * $dbu}] }
    puts [format "cts_schedule: round %d %s/A_CLK %.3f ns, lead %.3f ns" $round $name $t [expr {$mean - $t}]]
    set buffer [$block findInst "macro_clkbuf_[regsub -all {[^A-Za-z0-9]} $name _]"]
    if {![info exists best_error($name)] || abs($t - $target) < $best_error($name)} {
      set best_error($name) [expr {abs($t - $target)}]
      set best_net($name) [[$buffer findITerm A] getNet]
    }
  }
  if {$worst < 0.1} break
}

# A later round can move a macro further from its target than an earlier
# one did: each macro goes back to the tree net that came closest, unless
# another macro now uses that net.
set taken {}
foreach inst $macros {
  set buffer [$block findInst "macro_clkbuf_[regsub -all {[^A-Za-z0-9]} [$inst getName] _]"]
  dict set taken [[[$buffer findITerm A] getNet] getName] 1
}
set restored 0
foreach inst $macros {
  set name [$inst getName]
  set buffer [$block findInst "macro_clkbuf_[regsub -all {[^A-Za-z0-9]} $name _]"]
  set now [[$buffer findITerm A] getNet]
  if {[$now getName] eq [$best_net($name) getName]} continue
  if {[dict exists $taken [$best_net($name) getName]]} continue
  dict unset taken [$now getName]
  dict set taken [$best_net($name) getName] 1
  connect_macro $inst $best_net($name)
  incr restored
}
if {$restored} {
  detailed_placement
  estimate_parasitics -placement
  set mean [register_mean core_clk $corner]
  foreach inst $macros {
    set name [$inst getName]
    set t [::bfi_clocks::arrival [get_pins "$name/A_CLK"] core_clk $corner]
    puts [format "cts_schedule: closest %s/A_CLK %.3f ns, lead %.3f ns" $name $t [expr {$mean - $t}]]
  }
}

# axi_clk balance
# axi_clk has 225 registers and a much shorter tree. Delay cells between its
# port and the tree's root bring its register mean to core_clk's at the slow
# corner, since paths between the two clocks are timed as synchronous.
set core_mean [register_mean core_clk $corner]
set gap [expr {$core_mean - [register_mean axi_clk $corner]}]
set root [lindex [[$block findNet axi_clk] getITerms] 0]
lassign [[$root getInst] getLocation] rx ry
set location [list [expr {$rx / double($dbu)}] [expr {$ry / double($dbu)}]]
puts [format "cts_schedule: axi_clk %.3f ns early" $gap]

proc add_delay {cell location count} {
  for {set i 0} {$i < $count} {incr i} {
    insert_buffer -buffer_cell $cell -net axi_clk -location $location -buffer_name axi_clk_delay -net_name axi_clk_delay
  }
  detailed_placement
  estimate_parasitics -placement
}

set step_cell sg13g2_dlygate4sd3_1
add_delay $step_cell $location 1
set after [expr {$core_mean - [register_mean axi_clk $corner]}]
set step [expr {$gap - $after}]
set more [expr {int(floor($after / $step + 0.5))}]
if {$more > 0} {
  add_delay $step_cell $location $more
  set after [expr {$core_mean - [register_mean axi_clk $corner]}]
}

# finer cells, each kept only if it brings the means closer
proc undo_delay {} {
  set block [ord::get_db_block]
  ::bfi_clocks::remove_buffer [[lindex [[$block findNet axi_clk] getITerms] 0] getInst]
}
foreach cell {sg13g2_dlygate4sd1_1 sg13g2_buf_2 sg13g2_buf_2} {
  if {abs($after) < 0.05} break
  add_delay $cell $location 1
  set trial [expr {$core_mean - [register_mean axi_clk $corner]}]
  if {abs($trial) < abs($after)} {
    set after $trial
  } else {
    undo_delay
    estimate_parasitics -placement
  }
}
puts [format "cts_schedule: axi_clk %.3f ns early at %s after delay cells" $after $corner]
foreach net [$block getNets] {
  if {[string match axi_clk_delay* [$net getName]]} { $net setSigType CLOCK }
}

# constraints with the tree built, and repair
source $::env(FLOW_SDC)
puts "cts_schedule: before repair"
::bfi_clocks::report {slow fast}
report_worst_slack -max
report_worst_slack -min
report_tns

set_dont_use $::env(DONT_USE_CELLS)
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

puts "cts_schedule: after repair"
::bfi_clocks::report {slow fast}
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -format end -group_path_count 10
report_checks -path_delay min -format end -group_path_count 10

orfs_write_db $::env(RESULTS_DIR)/4_2_cts_schedule.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_cts.sdc
