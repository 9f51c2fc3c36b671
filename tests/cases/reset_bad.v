// deliberately wrong netlist for scripts/check_resets.py: u_state is reset by the raw port
module bfi (core_clk, core_rst_n, test_mode, d, q);
  input core_clk;
  input core_rst_n;
  input test_mode;
  input d;
  output q;
  wire stage0;
  wire stage1;
  wire stage2;
  wire core_reset;
  sg13g2_dfrbpq_1 \u_core_reset_sync.stage[0]$_DFF_P_  (.CLK(core_clk), .D(core_rst_n), .Q(stage0), .RESET_B(1'h1));
  sg13g2_dfrbpq_1 \u_core_reset_sync.stage[1]$_DFF_P_  (.CLK(core_clk), .D(stage0), .Q(stage1), .RESET_B(1'h1));
  sg13g2_dfrbpq_1 \u_core_reset_sync.stage[2]$_DFF_P_  (.CLK(core_clk), .D(stage1), .Q(stage2), .RESET_B(1'h1));
  sg13g2_mux2_1 \u_core_reset_sync.u_bypass  (.A0(stage2), .A1(core_rst_n), .S(test_mode), .X(core_reset));
  sg13g2_dfrbpq_1 \u_writer.state$_DFF_PN0_  (.CLK(core_clk), .D(d), .Q(q), .RESET_B(core_reset));
  sg13g2_dfrbpq_1 \u_state$_DFF_PN0_  (.CLK(core_clk), .D(d), .Q(), .RESET_B(core_rst_n));
endmodule
