# Sourced by the global route stage after routing (POST_GLOBAL_ROUTE_TCL). The stage's own repair is skipped, since its hold
# pass stalled for over ten minutes on one macro address pin (run r07). Here
# slew, capacitance and fanout are repaired with global-route parasitics,
# then setup alone; hold was repaired after the tree and is repaired again on
# the routed database. Without this step the routed base kept the placement's
# small buffers on long wires and missed setup by 1.26 ns (run r07).
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
puts "grt_repair: before"
report_worst_slack -max
report_worst_slack -min
report_tns

# each repair, then legalization and the incremental route of what moved,
# in the order of the flow's own repair
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_grt_repair_design.rpt

estimate_parasitics -global_routing
repair_timing_helper -setup
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_grt_repair_timing.rpt
check_placement -verbose

# antenna repair after the netlist changes; the stage's own runs before this
# hook, and a repair after it stopped on an inconsistent parasitics state
# (EST-0104)
source [file join $::env(DESIGN_DIR) .. lib diodes.tcl]
set diodes [::diode_count]
repair_antennas -iterations $::env(GRT_ANTENNA_ITERS)
puts "grt_repair: [expr {[::diode_count] - $diodes}] antenna diodes added"
check_placement -verbose
puts "grt_repair: [check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log] antenna violations left"

estimate_parasitics -global_routing
puts "grt_repair: after"
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -format end -group_path_count 10
