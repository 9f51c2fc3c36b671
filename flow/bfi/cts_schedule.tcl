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
# pin now drives it from a tree net, through up to three delay cells, chosen
# so that the macro is clocked MACRO_CLOCK_LEAD ns (slow corner) ahead of the
# register mean. The macros' input hold, up to about 1 ns at the slow corner,
# is then met without hold buffers, and the read path gains the same time
# (design review R9). The delay cells let a macro take an earlier tap when
# every tap near it is too late (run r09: u_spectra_a0 kept 0.35 ns).
set lead $::env(MACRO_CLOCK_LEAD)
set target [expr {[register_mean core_clk $corner] - $lead}]
puts [format "cts_schedule: macro A_CLK target %.3f ns at %s" $target $corner]

# tree nets with at most 7 loads and their driver's arrival; a net can
# take a tap buffer for more than one macro while it stays within 8 loads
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
  lappend taps [list $net [dict get $a core_clk] $x $y $loads]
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

proc tag {inst} {
  regsub -all {[^A-Za-z0-9]} [$inst getName] _ tag
  return $tag
}

# tap net, then a tap buffer beside the tap's driver, the macro's delay cells
# and its buffer
# The tap buffer carries the long wire to the macro, so that the tree net that
# is tapped sees one local load and the registers below it keep their arrival.
set delay_cell sg13g2_dlygate4sd1_1
proc connect_macro {inst net count} {
  global delay_cell
  set block [ord::get_db_block]
  set tag [tag $inst]
  set buffer [$block findInst "macro_clkbuf_$tag"]
  lassign [buffer_site $inst] x y
  if {$buffer eq "NULL"} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] "macro_clkbuf_$tag"]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set out [odb::dbNet_create $block "macro_clk_$tag"]
    $out setSigType CLOCK
    [$buffer findITerm X] connect $out
    [$inst findITerm A_CLK] connect $out
  }
  set input [$buffer findITerm A]
  if {[$input getNet] ne "NULL"} { $input disconnect }
  for {set i 1} {[set cell [$block findInst "macro_clkdelay_${tag}_$i"]] ne "NULL"} {incr i} {
    odb::dbInst_destroy $cell
    odb::dbNet_destroy [$block findNet "macro_clkdelay_net_${tag}_$i"]
  }
  set tap [$block findInst "macro_clktap_$tag"]
  if {$tap ne "NULL"} {
    odb::dbInst_destroy $tap
    odb::dbNet_destroy [$block findNet "macro_clktap_net_$tag"]
  }

  set driver ""
  foreach it [$net getITerms] {
    if {[$it isOutputSignal]} { set driver [$it getInst] }
  }
  lassign [$driver getLocation] tx ty
  set tap [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] "macro_clktap_$tag"]
  $tap setLocation $tx $ty
  $tap setPlacementStatus PLACED
  [$tap findITerm A] connect $net
  set net [odb::dbNet_create $block "macro_clktap_net_$tag"]
  $net setSigType CLOCK
  [$tap findITerm X] connect $net

  for {set i 1} {$i <= $count} {incr i} {
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $delay_cell] "macro_clkdelay_${tag}_$i"]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $net
    set net [odb::dbNet_create $block "macro_clkdelay_net_${tag}_$i"]
    $net setSigType CLOCK
    [$cell findITerm X] connect $net
  }
  $input connect $net
}

set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {[[$inst findITerm A_CLK] getNet] ne "NULL"} { error "cts_schedule: [$inst getName]/A_CLK is already connected" }
  lappend macros $inst
}
if {[llength $macros] != 10} { error "cts_schedule: [llength $macros] unconnected macro clocks, expected 10" }

# Each round picks, for every macro, the free tap and delay count whose
# estimate comes closest to the target: the tap's arrival, the delay cells,
# and the two buffers and the wire from the tap to the macro. That last part
# is the one measured in the round before for the tap in use, and 0.35 ns
# with 0.25 ns a millimetre of distance for any other tap, from the tap
# buffer's drive of the fitted Metal5 wire.
# Every tree net is a candidate from the first round, since the taps early
# enough for the west macros lie 500 to 1,300 um away on the H-tree. The
# rounds stop once three have not improved on the best.
set delay 0.25
set per_um 0.00025
foreach inst $macros {
  set name [$inst getName]
  set beyond($name) 0.40
  set used_distance($name) 0.0
  set reach($name) [expr {[[$block getDieArea] dx] + [[$block getDieArea] dy]}]
}
set best_worst ""
for {set round 0} {$round < 12} {incr round} {
  set used {}
  foreach inst $macros {
    set name [$inst getName]
    lassign [buffer_site $inst] bx by
    set best ""
    while {$best eq ""} {
      foreach tap $taps {
        lassign $tap net t x y loads
        set distance [expr {abs($x - $bx) + abs($y - $by)}]
        if {$distance > $reach($name)} continue
        if {[dict exists $used [$net getName]] && $loads + [dict get $used [$net getName]] >= 8} continue
        if {[info exists choice($name)] && [lindex $choice($name) 0] eq $net} {
          set path $beyond($name)
        } else {
          set path [expr {0.35 + $per_um * $distance / double($dbu)}]
        }
        for {set count 0} {$count <= 3} {incr count} {
          set err [expr {abs($t + $path + $count * $delay - $target)}]
          if {$best eq "" || $err < [lindex $best 0] - 0.01} {
            set best [list $err $net $t $count [expr {$distance / double($dbu)}]]
          }
        }
      }
      if {$best eq ""} {
        if {$reach($name) > [[$block getDieArea] dx]} { error "cts_schedule: no free tree net for $name" }
        set reach($name) [expr {$reach($name) + 300 * $dbu}]
      }
    }
    lassign $best err net t count distance
    dict incr used [$net getName]
    set choice($name) [list $net $t $count]
    set used_distance($name) $distance
    connect_macro $inst $net $count
  }

  detailed_placement
  estimate_parasitics -placement
  set mean [register_mean core_clk $corner]
  set target [expr {$mean - $lead}]
  set worst 0.0
  set delays {}
  foreach inst $macros {
    set name [$inst getName]
    lassign $choice($name) net t count
    set arrival [::bfi_clocks::arrival [get_pins "$name/A_CLK"] core_clk $corner]
    set cells 0.0
    for {set i 1} {$i <= $count} {incr i} {
      set cell "macro_clkdelay_[tag $inst]_$i"
      set d [expr {[::bfi_clocks::arrival [get_pins $cell/X] core_clk $corner] - \
        [::bfi_clocks::arrival [get_pins $cell/A] core_clk $corner]}]
      set cells [expr {$cells + $d}]
      lappend delays $d
    }
    set beyond($name) [expr {$arrival - $t - $cells}]
    set worst [expr {max($worst, abs($arrival - $target))}]
    if {abs($arrival - $target) > 0.1} { set reach($name) [expr {$reach($name) + 300 * $dbu}] }
    puts [format "cts_schedule: round %d %s/A_CLK %.3f ns, lead %.3f ns, %d delay cells" \
      $round $name $arrival [expr {$mean - $arrival}] $count]
  }
  if {[llength $delays]} {
    set sum 0.0
    foreach d $delays { set sum [expr {$sum + $d}] }
    set delay [expr {$sum / [llength $delays]}]
  }
  puts [format "cts_schedule: round %d worst %.3f ns from target, delay cell %.3f ns" $round $worst $delay]
  if {$best_worst eq "" || $worst < $best_worst} {
    set best_worst $worst
    set best_round $round
    foreach inst $macros { set best_choice([$inst getName]) $choice([$inst getName]) }
  }
  if {$worst < 0.05 || $round - $best_round >= 3} break
}

# A later round can end further from the target than an earlier one: the
# round with the smallest worst error is restored.
if {$worst > $best_worst} {
  foreach inst $macros {
    lassign $best_choice([$inst getName]) net t count
    connect_macro $inst $net $count
  }
  detailed_placement
  estimate_parasitics -placement
}
set mean [register_mean core_clk $corner]
foreach inst $macros {
  set name [$inst getName]
  set arrival [::bfi_clocks::arrival [get_pins "$name/A_CLK"] core_clk $corner]
  puts [format "cts_schedule: chosen %s/A_CLK %.3f ns, lead %.3f ns, %d delay cells" \
    $name $arrival [expr {$mean - $arrival}] [lindex $best_choice($name) 2]]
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
    insert_buffer -buffer_cell $cell -net axi_clk -location $location -buffer_name axi_clk_delay_cell -net_name axi_clk_delay_net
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
