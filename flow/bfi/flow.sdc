source $::env(FUNC_SDC)

# The flow leaves scan and test controls free and times them as inputs, so that
# their nets are buffered and the shift paths get hold repair. The mode SDCs
# hold them by case analysis.
unset_case_analysis [get_ports {scan_en test_mode}]
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 2.0 [get_ports {scan_en test_mode}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {scan_en test_mode}]
