# Clock tree trial on a copy of a routed database: where a tree buffer drives
# loads far from it, a copy of it is placed among those loads, driven from
# the same net, and takes them over; the nets that changed are routed again.
#
# In the routed base of run r10 the register tree net
# clknet_7_45_0_core_clk_regs drives two leaf buffers 460 and 481 um away
# (0.21 pF routed, 0.10 pF in the placement estimate), whose inputs then see
# a slew of 0.186 ns; their registers are the latest of core_clk by 0.08 ns
# and set its spread. A copy of the driver near them keeps their depth and
# gives them a short net. This is a trial for the next build of the base:
# the base's netlist is frozen, so the script writes its own flow variant.
#
# ECO_SOURCE names the variant read, ECO_PARASITICS the folder of sign-off's
# extraction of it. TREE_FAR_UM (300) is the driver-to-load distance that
# counts as far; far loads within TREE_GROUP_UM (150) of each other share
# one copy.
source $::env(SCRIPTS_DIR)/load.tcl
load_design ../$::env(ECO_SOURCE)/6_final.odb ../$::env(ECO_SOURCE)/6_final.sdc
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(ECO_PARASITICS)/slow_1p08V_125C.spef
read_spef -corner fast $::env(ECO_PARASITICS)/fast_1p32V_m40C.spef
source [file join $::env(DESIGN_DIR) .. lib clocks.tcl]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}
set far [setting TREE_FAR_UM 300]
set group_um [setting TREE_GROUP_UM 150]

set block [ord::get_db_block]

proc spread {} {
  lassign [::bfi_clocks::stats [::bfi_clocks::registers core_clk slow]] n lo mean hi
  return [format "min %.3f mean %.3f max %.3f spread %.3f ns" $lo $mean $hi [expr {$hi - $lo}]]
}
puts "tree_eco: core_clk registers before: [spread]"
report_worst_slack -max
report_worst_slack -min

source [file join $::env(DESIGN_DIR) .. lib tree_copy.tcl]
set plans [::tree_copy::plan $far $group_um]

# every placed cell is locked, so that only the copies move into legal places
source [file join $::env(DESIGN_DIR) .. lib round.tcl]
set locked [::round::begin]

lassign [::tree_copy::apply $plans] copies touched

detailed_placement
::round::unlock $locked
check_placement

puts "tree_eco: [::round::release_nets $touched] nets to route again besides the copies' own"
::round::finish [llength $copies] $::env(REPORTS_DIR)/6_tree_eco_drc.rpt

estimate_parasitics -global_routing
puts "tree_eco: after, with estimated parasitics on the new wires"
report_worst_slack -max
report_worst_slack -min

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
