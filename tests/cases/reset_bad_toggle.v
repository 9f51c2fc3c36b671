// deliberately wrong netlist for scripts/check_resets.py: the overrun toggle is
// cleared by the core reset, and a core_clk flop by the AXI reset
module bfi (core_clk, axi_clk, core_rst_n, axi_rst_n, test_mode, d, q);
  input core_clk;
  input axi_clk;
  input core_rst_n;
  input axi_rst_n;
  input test_mode;
  input d;
  output q;
  wire core_stage0;
  wire core_stage1;
  wire core_stage2;
  wire axi_stage0;
  wire axi_stage1;
  wire axi_stage2;
  wire core_reset;
  wire axi_reset;
  sg13g2_dfrbpq_1 \u_core_reset_sync.stage[0]$_DFF_P_  (.CLK(core_clk), .D(core_rst_n), .Q(core_stage0), .RESET_B(1'h1));
  sg13g2_dfrbpq_1 \u_core_reset_sync.stage[1]$_DFF_P_  (.CLK(core_clk), .D(core_stage0), .Q(core_stage1), .RESET_B(1'h1));
  sg13g2_dfrbpq_1 \u_core_reset_sync.stage[2]$_DFF_P_  (.CLK(core_clk), .D(core_stage1), .Q(core_stage2), .RESET_B(1'h1));
  sg13g2_mux2_1 \u_core_reset_sync.u_bypass  (.A0(core_stage2), .A1(core_rst_n), .S(test_mode), .X(core_reset));
  sg13g2_dfrbpq_1 \u_axi_reset_sync.stage[0]$_DFF_P_  (.CLK(axi_clk), .D(axi_rst_n), .Q(axi_stage0), .RESET_B(1'h1));
  sg13g2_dfrbpq_1 \u_axi_reset_sync.stage[1]$_DFF_P_  (.CLK(axi_clk), .D(axi_stage0), .Q(axi_stage1), .RESET_B(1'h1));
  sg13g2_dfrbpq_1 \u_axi_reset_sync.stage[2]$_DFF_P_  (.CLK(axi_clk), .D(axi_stage1), .Q(axi_stage2), .RESET_B(1'h1));
  sg13g2_mux2_1 \u_axi_reset_sync.u_bypass  (.A0(axi_stage2), .A1(axi_rst_n), .S(test_mode), .X(axi_reset));
  sg13g2_dfrbpq_1 \u_input_writer.tag_error_toggle$_DFF_PN0_  (.CLK(core_clk), .D(d), .Q(q), .RESET_B(axi_reset));
  sg13g2_dfrbpq_1 \u_input_writer.overrun_toggle$_DFF_PN0_  (.CLK(core_clk), .D(d), .Q(), .RESET_B(core_reset));
  sg13g2_dfrbpq_1 \u_input_writer.state$_DFF_PN0_  (.CLK(core_clk), .D(d), .Q(), .RESET_B(axi_reset));
endmodule
