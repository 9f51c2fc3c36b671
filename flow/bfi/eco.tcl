# Timing repair on a routed database with sign-off's extracted parasitics,
# then an incremental route of what the repair changed. ECO_SOURCE names the
# variant that is read: the first round reads 'base' and is written as
# 6_1_fill of the variant 'eco1', the second reads 'eco1' and is written as
# the variant 'repaired'; their final stages make the GDS. The nets that a
# round adds have no extracted parasitics until the next round reads them.
source $::env(SCRIPTS_DIR)/load.tcl
load_design ../$::env(ECO_SOURCE)/6_final.odb ../$::env(ECO_SOURCE)/6_final.sdc
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(ECO_PARASITICS)/slow_1p08V_125C.spef
read_spef -corner fast $::env(ECO_PARASITICS)/fast_1p32V_m40C.spef

puts "eco: before"
report_worst_slack -max
report_worst_slack -min
report_tns

# every pin of every net before the repair
source [file join $::env(DESIGN_DIR) .. lib round.tcl]
set block [ord::get_db_block]
set before [::round::net_pins]

# axi_clk balance
# The tree stage hung delay cells between the axi_clk port and its tree's root
# to bring the register means together with placement parasitics. Routed
# wires move them apart (run r07: axi_clk 0.372 ns late at slow), so the
# cells whose removal best closes the gap at slow, with sign-off's
# parasitics, are taken out here.
source [file join $::env(DESIGN_DIR) .. lib clocks.tcl]
proc register_mean {clock corner} {
  lassign [::bfi_clocks::stats [::bfi_clocks::registers $clock $corner]] n lo mean hi
  return $mean
}
proc axi_delay_chain {} {
  set chain {}
  set net [[ord::get_db_block] findNet axi_clk]
  while {1} {
    set next ""
    foreach it [$net getITerms] {
      if {[$it isOutputSignal]} continue
      if {[string match axi_clk_delay* [[$it getInst] getName]]} { set next [$it getInst] }
    }
    if {$next eq ""} break
    lappend chain $next
    set net [[$next findITerm X] getNet]
  }
  return $chain
}
set gap [expr {[register_mean axi_clk slow] - [register_mean core_clk slow]}]
set chain [axi_delay_chain]
set delays {}
foreach inst $chain {
  set name [$inst getName]
  lappend delays [expr {[::bfi_clocks::arrival [get_pins $name/X] axi_clk slow] - \
    [::bfi_clocks::arrival [get_pins $name/A] axi_clk slow]}]
}
puts [format "eco: axi_clk %+.3f ns from core_clk at slow, %d delay cells of %s ns" $gap [llength $chain] $delays]
set best_mask 0
set best_removed 0.0
set best_error [expr {abs($gap)}]
for {set mask 1} {$mask < (1 << [llength $chain])} {incr mask} {
  set removed 0.0
  for {set i 0} {$i < [llength $chain]} {incr i} {
    if {$mask & (1 << $i)} { set removed [expr {$removed + [lindex $delays $i]}] }
  }
  if {abs($gap - $removed) < $best_error - 0.02} {
    set best_mask $mask
    set best_removed $removed
    set best_error [expr {abs($gap - $removed)}]
  }
}
for {set i 0} {$i < [llength $chain]} {incr i} {
  if {!($best_mask & (1 << $i))} continue
  set inst [lindex $chain $i]
  puts "eco: [$inst getName] taken out of the axi_clk root"
  ::bfi_clocks::remove_buffer $inst
}
puts [format "eco: axi_clk expected %+.3f ns from core_clk at slow" [expr {$gap - $best_removed}]]

# repairs move no placed cell, and the macros stay LOCKED throughout
set locked [::round::begin]
set cells [llength [$block getInsts]]
set_dont_use $::env(DONT_USE_CELLS)

# clock gates over the clock slew limit
source [file join $::env(DESIGN_DIR) .. lib gate_split.tcl]
puts "eco: [::split_slow_gates 0.20] clock gates halved"
source [file join $::env(DESIGN_DIR) .. lib clock_fanout.tcl]
puts "eco: [::split_clock_fanout [::clock_fanout_limit]] clock buffer copies for the fanout limit"

# core_clk skew repair with this round's parasitics (lib/clock_balance.tcl):
# registers within 0.27 ns of the latest, which leaves 0.03 ns of the plan's
# 0.30 ns spread to the reroute; gate copies among the latest 2% halved;
# no edit takes an edge beyond 0.20 ns at slow, the gate split's limit.
# Base rounds only: eco118 keeps the base's tree.
source [file join $::env(DESIGN_DIR) .. lib clock_balance.tcl]
lassign [::balance_clock core_clk slow 0.27 0.02 0.20] moved halved resized delays
puts "eco: clock balance: $moved registers behind new leaves, $halved gates halved, $resized buffers made smaller, $delays delay cells"

set diodes [::detach_diodes]
puts "eco: [llength $diodes] antenna diodes off their nets for the repairs"
repair_design_helper
repair_timing_helper
source [file join $::env(DESIGN_DIR) .. lib split_long_nets.tcl]
puts "eco: [::split_long_nets sg13g2_buf_8 $::env(CAP_MARGIN)] long nets split"
puts "eco: [::attach_diodes $diodes] antenna diodes back beside their gates"
::round::unlock $locked
detailed_placement
check_placement

# wires of the nets whose pins changed or moved
set added [expr {[llength [$block getInsts]] - $cells}]
set touched [::round::release_changed $before]
puts "eco: $added cells added by the repairs, $touched nets to route again"
lassign [::round::finish $touched $::env(REPORTS_DIR)/6_eco_drc.rpt] new_diodes violations
puts "eco: $added cells added before routing and $new_diodes antenna diodes after"

estimate_parasitics -global_routing
puts "eco: after, with estimated parasitics on the new wires"
report_worst_slack -max
report_worst_slack -min

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
