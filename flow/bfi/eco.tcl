# Timing repair on the routed base database with sign-off's extracted
# parasitics, then an incremental route of what the repair changed. Written
# as 6_1_fill of the variant 'repaired', whose final stages make the GDS.
source $::env(SCRIPTS_DIR)/load.tcl
load_design ../base/6_final.odb ../base/6_final.sdc
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(ECO_PARASITICS)/slow_1p08V_125C.spef
read_spef -corner fast $::env(ECO_PARASITICS)/fast_1p32V_m40C.spef

puts "eco: before"
report_worst_slack -max
report_worst_slack -min
report_tns

# every pin of every net before the repair
set block [ord::get_db_block]
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set terms {}
    foreach it [$net getITerms] {
      lassign [[$it getInst] getLocation] x y
      lappend terms "[[$it getInst] getName]/[[$it getMTerm] getName]/[[[$it getInst] getMaster] getName]/$x/$y"
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}
set before [net_pins]

# The kit's fill cells are plain CORE cells, which remove_fillers leaves.
set fill 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $::env(FILL_CELLS)} {
    odb::dbInst_destroy $inst
    incr fill
  }
}
puts "eco: $fill fill cells taken out"

# only new and resized cells move
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}
source $::env(FASTROUTE_TCL)
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)
repair_design_helper
repair_timing_helper
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
detailed_placement
check_placement

# wires of the nets whose pins changed or moved
set after [net_pins]
set touched 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} continue
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  incr touched
}
puts "eco: $touched nets to route again"

global_route -end_incremental
if {$touched} {
  detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1
  if {[repair_antennas]} {
    detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1
  }
  check_antennas
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

estimate_parasitics -global_routing
puts "eco: after, with estimated parasitics on the new wires"
report_worst_slack -max
report_worst_slack -min

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
