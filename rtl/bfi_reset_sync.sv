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

  assign rst_n = test_mode ? rst_port_n : stage[2];

endmodule
