source $::env(FUNC_SDC)

# Until the tree is built the reset nets are not buffered for timing, and
# their estimate makes every path behind a clear arc critical, which drove
# placement to buffer the whole design: the clear arcs are timed from the tree
# stage on.
if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
  set ::sta_preset_clear_arcs_enabled 0
}

# The flow leaves scan and test controls free and times them as inputs, so that
# their nets are buffered and the shift paths get hold repair. The mode SDCs
# hold them by case analysis.
unset_case_analysis [get_ports {scan_en test_mode}]
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 2.0 [get_ports {scan_en test_mode}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {scan_en test_mode}]

# With test_mode free the reset ports reach the flops' clear arcs through the
# bypass, which only shift mode selects, so beyond a clear arc they keep the
# shift mode's budgets (constraints/bfi_shift.sdc).
set clear_pins [get_pins */RESET_B]
set_max_delay 10.0 -ignore_clock_latency -from [get_ports {core_rst_n axi_rst_n}] -through $clear_pins
set_max_delay 30.0 -ignore_clock_latency -from [get_ports {core_rst_n axi_rst_n}] -through $clear_pins \
  -to [get_ports {scan_out[*]}]

# Both mode SDCs hold test_mode constant, so no path from it continues through a
# clear arc; only the flow's free test_mode makes them.
set_false_path -from [get_ports test_mode] -through $clear_pins
