module bfi_sram_512x64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [8:0]  addr,
  input  logic [63:0] din,
  input  logic [63:0] bit_mask,
  output logic [63:0] dout_q
);

  logic [63:0] macro_dout;

  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (men),
    .A_WEN       (wen),
    .A_REN       (ren),
    .A_ADDR      (addr),
    .A_DIN       (din),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        (bit_mask),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

  // capture flops at the pin edge
  // A_DOUT arrives 6.4 to 6.7 ns after the clock at the slow corner, and the
  // macro changes it only after a read. The flops load in the cycle after a
  // read and hold otherwise. Their enable is a flop of its own, so synthesis
  // turns it into a clock gate with a registered enable and no logic stands
  // between A_DOUT and the flops.
  logic read_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_q <= 1'b0;
    end else begin
      read_q <= men && ren;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dout_q <= '0;
    end else if (read_q) begin
      dout_q <= macro_dout;
    end
  end

  // a write with ren high would also drive A_DOUT (write-through)
  always_ff @(posedge clk) begin
    if (rst_n && men) begin
      assert (!(wen && ren))
        else $error("bfi_sram_512x64: read and write in one access");
    end
  end

endmodule
