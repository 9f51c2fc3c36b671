# The eco118 revision sets CORE_PERIOD to 8.474.
if {[info exists ::env(CORE_PERIOD)]} {
  set core_period $::env(CORE_PERIOD)
} else {
  set core_period 8.771
}
create_clock -name core_clk -period $core_period [get_ports core_clk]

# axi_clk is core_clk divided by two at the top and arrives phase-aligned, so
# paths between the two clocks are timed as synchronous and no group is declared
create_clock -name axi_clk -period [expr {2 * $core_period}] -waveform [list 0.0 $core_period] [get_ports axi_clk]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# functional mode holds scan and test controls low: clock gates follow their
# enables and the reset synchronizers drive every reset pin
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# neighbouring blocks
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set axi_outside [at_mean_arrival axi_clk]

# element stream
set element_inputs [get_ports {elem_valid elem_data[*]}]
set_input_delay {*}$core_outside -max 3.4 $element_inputs
set_input_delay {*}$core_outside -min 0.0 $element_inputs

# beam stream
set_input_delay {*}$core_outside -max 3.8 [get_ports beam_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports beam_ready]
set beam_outputs [get_ports {beam_valid beam_data[*]}]
set_output_delay {*}$core_outside -max 3.8 $beam_outputs
set_output_delay {*}$core_outside -min 0.0 $beam_outputs

# axi4-lite slave
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*]
  s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*]
  s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]
set_input_delay {*}$axi_outside -max 7.0 $axi_inputs
set_input_delay {*}$axi_outside -min 0.0 $axi_inputs
set_output_delay {*}$axi_outside -max 7.0 $axi_outputs
set_output_delay {*}$axi_outside -min 0.0 $axi_outputs

# scan ports
# The chains carry nothing in this mode, but their ends are timed so that no
# endpoint is left unconstrained. Chain 7 holds the axi_clk flops.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max 2.0 $core_scan_inputs
set_input_delay {*}$core_outside -min 0.0 $core_scan_inputs
set_output_delay {*}$core_outside -max 2.0 $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0 $core_scan_outputs
set_input_delay {*}$axi_outside -max 2.0 [get_ports {scan_in[7]}]
set_input_delay {*}$axi_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$axi_outside -max 2.0 [get_ports {scan_out[7]}]
set_output_delay {*}$axi_outside -min 0.0 [get_ports {scan_out[7]}]

# resets
# Both resets are asynchronous at the ports and enter each domain through a
# bfi_reset_sync, so only their spread to the synchronizers is bounded. Hold is
# not checked because the synchronizer retimes both edges.
set_max_delay 5.0 -ignore_clock_latency -from [get_ports {core_rst_n axi_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n axi_rst_n}]

# A reset's assertion clears registers that drive macro pins and the other
# domain, so the paths through the flops' clear arcs are timed as well, which
# OpenSTA leaves out by default.
set ::sta_preset_clear_arcs_enabled 1

# A synchronizer's output stays low from just after the edge that launches it
# to at least the next edge, and every flop that it clears is held cleared at
# that edge (scripts/check_resets.py checks that each takes its reset from the
# synchronizer of its own clock). Such a flop therefore first captures two
# edges after the launch, so paths through clear arcs to flops of the same
# reset have two cycles. Hold stays at the launch edge.
set clear_pins [get_pins */RESET_B]
set core_clear [get_pins u_core_reset_sync.u_bypass/X]
set axi_clear [get_pins u_axi_reset_sync.u_bypass/X]
set_multicycle_path 2 -setup -through $core_clear -through $clear_pins
set_multicycle_path 1 -hold -through $core_clear -through $clear_pins
set_multicycle_path 2 -setup -through $axi_clear -through $clear_pins
set_multicycle_path 1 -hold -through $axi_clear -through $clear_pins

# Macro pins, the ports and the other domain's registers are not cleared with
# their source, and neither are the input writer's event toggles, which the AXI
# reset clears: paths to them keep one cycle.
set macro_inputs [get_pins -of_objects [get_cells -hierarchical *u_macro] -filter "direction == input"]
set event_toggles [get_cells {u_input_writer.overrun_toggle* u_input_writer.tag_error_toggle*}]
foreach ends [list $macro_inputs [all_outputs] $event_toggles [get_clocks axi_clk]] {
  set_multicycle_path 1 -setup -through $core_clear -through $clear_pins -to $ends
  set_multicycle_path 0 -hold -through $core_clear -through $clear_pins -to $ends
}
foreach ends [list [all_outputs] [get_clocks core_clk]] {
  set_multicycle_path 1 -setup -through $axi_clear -through $clear_pins -to $ends
  set_multicycle_path 0 -hold -through $axi_clear -through $clear_pins -to $ends
}
