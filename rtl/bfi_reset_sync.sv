module bfi_reset_sync (
  input  logic clk,
  input  logic rst_port_n,
  input  logic test_mode,
  output logic rst_n
);

  logic [2:0] stage;

  // the port is sampled as data, so assertion and release are both synchronous
  always_ff @(posedge clk) begin
    stage <= {stage[1:0], rst_port_n};
  end

  // test bypass is a kit cell, so that synthesis keeps it apart from the reset tree
  sg13g2_mux2_1 u_bypass (
    .A0(stage[2]),
    .A1(rst_port_n),
    .S (test_mode),
    .X (rst_n)
  );

endmodule
