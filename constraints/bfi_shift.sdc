create_clock -name core_clk -period 40.0 [get_ports core_clk]

# both clock ports carry the tester's 25 MHz shift clock, in phase
create_clock -name axi_clk -period 40.0 [get_ports axi_clk]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# shift mode holds scan and test controls high: every clock gate is open, each
# flop takes its scan input and the reset synchronizers are bypassed
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# neighbouring blocks and tester
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set axi_outside [at_mean_arrival axi_clk]

# scan chains
# Chain 7 holds the axi_clk flops.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max 10.0 $core_scan_inputs
set_input_delay {*}$core_outside -min 0.0 $core_scan_inputs
set_output_delay {*}$core_outside -max 10.0 $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0 $core_scan_outputs
set_input_delay {*}$axi_outside -max 10.0 [get_ports {scan_in[7]}]
set_input_delay {*}$axi_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$axi_outside -max 10.0 [get_ports {scan_out[7]}]
set_output_delay {*}$axi_outside -min 0.0 [get_ports {scan_out[7]}]

# functional ports
# They keep their functional budgets so that no endpoint is left unconstrained.
set element_inputs [get_ports {elem_valid elem_data[*]}]
set_input_delay {*}$core_outside -max 3.4 $element_inputs
set_input_delay {*}$core_outside -min 0.0 $element_inputs
set_input_delay {*}$core_outside -max 3.8 [get_ports beam_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports beam_ready]
set beam_outputs [get_ports {beam_valid beam_data[*]}]
set_output_delay {*}$core_outside -max 3.8 $beam_outputs
set_output_delay {*}$core_outside -min 0.0 $beam_outputs
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*]
  s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*]
  s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]
set_input_delay {*}$axi_outside -max 7.0 $axi_inputs
set_input_delay {*}$axi_outside -min 0.0 $axi_inputs
set_output_delay {*}$axi_outside -max 7.0 $axi_outputs
set_output_delay {*}$axi_outside -min 0.0 $axi_outputs

# resets
# Both resets are asynchronous at the ports. With test_mode high they bypass
# the bfi_reset_sync instances and reach every reset pin, so the whole reset
# net is bounded. The tester drives them like the scan inputs, whose budget is
# 10 ns of the 40 ns shift period, and holds both released while it shifts, so
# removal is not checked. (In the functional mode the resets reach only the
# synchronizers and keep 5 ns; the flow times the bypass at 5 ns too.)
set_max_delay 10.0 -ignore_clock_latency -from [get_ports {core_rst_n axi_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n axi_rst_n}]

# Through a chain's last flop a reset port reaches scan_out, a path from port to
# port. The tester drives the port 10 ns into the period and samples scan_out
# 10 ns before its end, so the path has 20 ns beyond the output budget.
set_max_delay 30.0 -ignore_clock_latency -from [get_ports {core_rst_n axi_rst_n}] -to [get_ports {scan_out[*]}]

# A reset's assertion clears registers that drive macro pins and the other
# domain, so the paths through the flops' clear arcs are timed as well, which
# OpenSTA leaves out by default.
set ::sta_preset_clear_arcs_enabled 1
