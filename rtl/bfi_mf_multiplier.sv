module bfi_mf_multiplier (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic [255:0] bank_word,
  input  logic [7:0]   word_bank,
  input  logic [1:0]   shift,
  input  logic [255:0] replica,
  input  logic [63:0]  shading,
  output logic         out_valid,
  output logic [255:0] out_row,
  output logic [3:0]   out_level
);

  function automatic logic signed [15:0] saturate(input logic signed [17:0] value);
    if (value > 18'sd32767)
      return 16'sd32767;
    else if (value < -18'sd32768)
      return -16'sd32768;
    else
      return value[15:0];
  endfunction

  function automatic logic signed [15:0] round15(input logic signed [32:0] value);
    logic signed [32:0] rounded;
    rounded = value + 33'sd16384;
    return saturate(rounded[32:15]);
  endfunction

  // A 16-bit factor is its signed upper byte times 256 plus its unsigned lower byte, so each
  // product is taken as two 16 x 8 products and joined in the next stage.
  function automatic logic signed [7:0] high_byte(input logic signed [15:0] value);
    return value[15:8];
  endfunction

  function automatic logic signed [8:0] low_byte(input logic signed [15:0] value);
    return {1'b0, value[7:0]};
  endfunction

  function automatic logic signed [32:0] joined(input logic signed [23:0] high, input logic signed [23:0] low);
    return (33'(high) <<< 8) + 33'(low);
  endfunction

  function automatic logic [1:0] level(input logic [15:0] value);
    logic [15:0] magnitude;
    magnitude = value[15] ? ~value : value;
    return magnitude[14:13];
  endfunction

  // row tracking
  logic [13:3] row_valid;
  logic        clock_enable;
  logic        pipeline_clk;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      row_valid <= '0;
      clock_enable <= 1'b0;
    end else begin
      row_valid <= {row_valid[12:3], in_valid};
      clock_enable <= in_valid | (|row_valid[11:3]);
    end
  end

  assign out_valid = row_valid[13];

  assert property (@(posedge core_clk) disable iff (!rst_n) !in_valid || !(|row_valid[5:3]))
    else $error("row issued less than 4 cycles after the one before");

  bfi_clock_gate u_clock_gate (
    .clk         (core_clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (pipeline_clk)
  );

  // row buffers
  // loaded on the free-running clock, ahead of the registered gate enable, then moved down one word per
  // cycle so that word w of the row reaches entry 0 in cycle 3 + w
  logic [3:0][63:0] row_buffer;
  logic [3:0][63:0] replica_buffer;
  logic [1:0][15:0] shading_buffer;
  logic [1:0]       shift_buffer;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      row_buffer <= '0;
      replica_buffer <= '0;
      shading_buffer <= '0;
      shift_buffer <= '0;
    end else if (in_valid) begin
      for (int word = 0; word < 4; word++) begin
        row_buffer[word] <= bank_word[64*word_bank[2*word+:2]+:64];
      end
      replica_buffer <= replica;
      shading_buffer <= {shading[47:32], shading[15:0]};
      shift_buffer <= shift;
    end else begin
      row_buffer <= {row_buffer[3], row_buffer[3:1]};
      replica_buffer <= {replica_buffer[3], replica_buffer[3:1]};
    end
  end

  // one lane per half
  for (genvar half = 0; half < 2; half++) begin : g_half

    logic signed [15:0] sample_real;
    logic signed [15:0] sample_imag;
    logic signed [15:0] reference_real;
    logic signed [15:0] reference_imag;

    assign {sample_imag, sample_real} = row_buffer[0][32*half+:32];
    assign {reference_imag, reference_real} = replica_buffer[0][32*half+:32];

    // read-side shift
    logic signed [15:0] shifted_real;
    logic signed [15:0] shifted_imag;
    logic signed [15:0] replica_real;
    logic signed [15:0] replica_imag;

    always_ff @(posedge pipeline_clk or negedge rst_n) begin
      if (!rst_n) begin
        shifted_real <= '0;
        shifted_imag <= '0;
        replica_real <= '0;
        replica_imag <= '0;
      end else begin
        shifted_real <= sample_real >>> shift_buffer;
        shifted_imag <= sample_imag >>> shift_buffer;
        replica_real <= reference_real;
        replica_imag <= reference_imag;
      end
    end

    // conjugate multiply, products
    // each product in two parts, on the replica's upper (signed) and lower (unsigned) byte
    logic signed [23:0] product_rr_high;
    logic signed [23:0] product_rr_low;
    logic signed [23:0] product_ii_high;
    logic signed [23:0] product_ii_low;
    logic signed [23:0] product_ir_high;
    logic signed [23:0] product_ir_low;
    logic signed [23:0] product_ri_high;
    logic signed [23:0] product_ri_low;

    always_ff @(posedge pipeline_clk or negedge rst_n) begin
      if (!rst_n) begin
        product_rr_high <= '0;
        product_rr_low <= '0;
        product_ii_high <= '0;
        product_ii_low <= '0;
        product_ir_high <= '0;
        product_ir_low <= '0;
        product_ri_high <= '0;
        product_ri_low <= '0;
      end else begin
        product_rr_high <= shifted_real * high_byte(replica_real);
        product_rr_low <= shifted_real * low_byte(replica_real);
        product_ii_high <= shifted_imag * high_byte(replica_imag);
        product_ii_low <= shifted_imag * low_byte(replica_imag);
        product_ir_high <= shifted_imag * high_byte(replica_real);
        product_ir_low <= shifted_imag * low_byte(replica_real);
        product_ri_high <= shifted_real * high_byte(replica_imag);
        product_ri_low <= shifted_real * low_byte(replica_imag);
      end
    end

    // conjugate multiply, sums
    logic signed [32:0] sum_real;
    logic signed [32:0] sum_imag;

    always_ff @(posedge pipeline_clk or negedge rst_n) begin
      if (!rst_n) begin
        sum_real <= '0;
        sum_imag <= '0;
      end else begin
        sum_real <= joined(product_rr_high, product_rr_low) + joined(product_ii_high, product_ii_low);
        sum_imag <= joined(product_ir_high, product_ir_low) - joined(product_ri_high, product_ri_low);
      end
    end

    // conjugate multiply, rounding
    logic signed [15:0] filtered_real;
    logic signed [15:0] filtered_imag;

    always_ff @(posedge pipeline_clk or negedge rst_n) begin
      if (!rst_n) begin
        filtered_real <= '0;
        filtered_imag <= '0;
      end else begin
        filtered_real <= round15(sum_real);
        filtered_imag <= round15(sum_imag);
      end
    end

    // held for the four words of the row, because the next row may already be in the buffer when word 0
    // leaves the sum stage
    logic signed [15:0] weight;

    always_ff @(posedge pipeline_clk or negedge rst_n) begin
      if (!rst_n)
        weight <= '0;
      else if (row_valid[6])
        weight <= shading_buffer[half];
    end

    // shading multiply
    // each product in two parts, on the weight's upper (signed) and lower (unsigned) byte
    logic signed [23:0] weighted_real_high;
    logic signed [23:0] weighted_real_low;
    logic signed [23:0] weighted_imag_high;
    logic signed [23:0] weighted_imag_low;

    always_ff @(posedge pipeline_clk or negedge rst_n) begin
      if (!rst_n) begin
        weighted_real_high <= '0;
        weighted_real_low <= '0;
        weighted_imag_high <= '0;
        weighted_imag_low <= '0;
      end else begin
        weighted_real_high <= filtered_real * high_byte(weight);
        weighted_real_low <= filtered_real * low_byte(weight);
        weighted_imag_high <= filtered_imag * high_byte(weight);
        weighted_imag_low <= filtered_imag * low_byte(weight);
      end
    end

    // shading rounding
    logic [31:0] result;

    always_ff @(posedge pipeline_clk or negedge rst_n) begin
      if (!rst_n)
        result <= '0;
      else
        result <= {round15(joined(weighted_imag_high, weighted_imag_low)),
                   round15(joined(weighted_real_high, weighted_real_low))};
    end

  end

  // write-back register
  // results enter at the top word and move down, so the row stands in word order in cycle 13
  always_ff @(posedge pipeline_clk or negedge rst_n) begin
    if (!rst_n)
      out_row <= '0;
    else
      out_row <= {g_half[1].result, g_half[0].result, out_row[255:64]};
  end

  // result levels
  always_comb begin
    out_level = '0;
    for (int word = 0; word < 4; word++) begin
      for (int half = 0; half < 2; half++) begin
        out_level[2*half+:2] = out_level[2*half+:2] | level(out_row[64*word+32*half+:16]) |
                               level(out_row[64*word+32*half+16+:16]);
      end
    end
  end

endmodule
