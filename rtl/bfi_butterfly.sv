module bfi_butterfly #(
  parameter int PAIRS = 1
) (
  input  logic               core_clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               in_valid,
  input  logic [255:0]       bank_word,
  input  logic [2*PAIRS-1:0] x_select,
  input  logic [2*PAIRS-1:0] y_select,
  input  logic               within_mode,
  input  logic               dit,
  input  logic [3:0]         shift,
  input  logic [63:0]        twiddle,
  output logic               out_valid,
  output logic               out_pair,
  output logic [63:0]        x_result,
  output logic [63:0]        y_result,
  output logic [3:0]         out_level
);

  localparam int BUTTERFLIES = 2 * PAIRS;
  localparam int LAST_CYCLE = 7 + BUTTERFLIES;

  function automatic logic signed [15:0] saturate(input logic signed [17:0] value);
    if (value > 18'sd32767)
      return 16'sd32767;
    else if (value < -18'sd32768)
      return -16'sd32768;
    else
      return value[15:0];
  endfunction

  // the rounding constant of round15 is added with the products, so only the shift and saturation remain here
  function automatic logic signed [15:0] round15_biased(input logic signed [32:0] value);
    return saturate(value[32:15]);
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

  // slot tracking
  logic [LAST_CYCLE:3] slot_valid;
  logic                clock_enable;
  logic                pipeline_clk;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= '0;
      clock_enable <= 1'b0;
    end else begin
      slot_valid <= {slot_valid[LAST_CYCLE-1:3], in_valid};
      clock_enable <= in_valid | (|slot_valid[LAST_CYCLE-2:3]);
    end
  end

  bfi_clock_gate u_clock_gate (
    .clk         (core_clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (pipeline_clk)
  );

  always_comb begin
    out_valid = 1'b0;
    out_pair = 1'b0;
    for (int pair = 0; pair < PAIRS; pair++) begin
      if (slot_valid[9+2*pair]) begin
        out_valid = 1'b1;
        out_pair = pair[0];
      end
    end
  end

  // butterfly queue
  // Every butterfly of the slot is arranged for its mode when the slot arrives,
  // and the queue moves up one entry a cycle, so the front stage always takes
  // entry 0 and no wide select stands in front of its adders. It runs on the
  // free-running clock because in_valid comes before the registered gate
  // enable can open.
  logic [BUTTERFLIES-1:0][31:0] arranged_a;
  logic [BUTTERFLIES-1:0][31:0] arranged_b;
  logic [BUTTERFLIES-1:0][31:0] arranged_twiddle;
  logic [BUTTERFLIES-1:0][1:0]  arranged_shift;

  always_comb begin
    for (int pair = 0; pair < PAIRS; pair++) begin
      logic [63:0] word_x;
      logic [63:0] word_y;
      word_x = bank_word[64*x_select[2*pair+:2]+:64];
      word_y = bank_word[64*y_select[2*pair+:2]+:64];
      arranged_a[2*pair] = word_x[31:0];
      arranged_twiddle[2*pair] = twiddle[31:0];
      arranged_shift[2*pair] = shift[1:0];
      arranged_b[2*pair+1] = word_y[63:32];
      if (within_mode) begin
        arranged_b[2*pair] = word_x[63:32];
        arranged_a[2*pair+1] = word_y[31:0];
        arranged_twiddle[2*pair+1] = twiddle[31:0];
        arranged_shift[2*pair+1] = shift[1:0];
      end else begin
        arranged_b[2*pair] = word_y[31:0];
        arranged_a[2*pair+1] = word_x[63:32];
        arranged_twiddle[2*pair+1] = twiddle[63:32];
        arranged_shift[2*pair+1] = shift[3:2];
      end
    end
  end

  logic [BUTTERFLIES-1:0][31:0] queue_a;
  logic [BUTTERFLIES-1:0][31:0] queue_b;
  logic [BUTTERFLIES-1:0][31:0] queue_twiddle;
  logic [BUTTERFLIES-1:0][1:0]  queue_shift;
  logic                         operand_within;
  logic                         operand_dit;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_a <= '0;
      queue_b <= '0;
      queue_twiddle <= '0;
      queue_shift <= '0;
      operand_within <= 1'b0;
      operand_dit <= 1'b0;
    end else if (in_valid) begin
      queue_a <= arranged_a;
      queue_b <= arranged_b;
      queue_twiddle <= arranged_twiddle;
      queue_shift <= arranged_shift;
      operand_within <= within_mode;
      operand_dit <= dit;
    end else begin
      for (int index = 0; index < BUTTERFLIES - 1; index++) begin
        queue_a[index] <= queue_a[index+1];
        queue_b[index] <= queue_b[index+1];
        queue_twiddle[index] <= queue_twiddle[index+1];
        queue_shift[index] <= queue_shift[index+1];
      end
    end
  end

  logic signed [15:0] select_a_real;
  logic signed [15:0] select_a_imag;
  logic signed [15:0] select_b_real;
  logic signed [15:0] select_b_imag;
  logic [31:0]        select_twiddle;
  logic [1:0]         select_shift;

  assign {select_a_imag, select_a_real} = queue_a[0];
  assign {select_b_imag, select_b_real} = queue_b[0];
  assign select_twiddle = queue_twiddle[0];
  assign select_shift = queue_shift[0];

  // read-side shift, DIF sum and difference
  logic signed [15:0] shifted_a_real;
  logic signed [15:0] shifted_a_imag;
  logic signed [15:0] shifted_b_real;
  logic signed [15:0] shifted_b_imag;
  logic signed [17:0] total_real;
  logic signed [17:0] total_imag;
  logic signed [17:0] difference_real;
  logic signed [17:0] difference_imag;

  always_comb begin
    shifted_a_real = select_a_real >>> select_shift;
    shifted_a_imag = select_a_imag >>> select_shift;
    shifted_b_real = select_b_real >>> select_shift;
    shifted_b_imag = select_b_imag >>> select_shift;
    total_real = 18'(shifted_a_real) + 18'(shifted_b_real);
    total_imag = 18'(shifted_a_imag) + 18'(shifted_b_imag);
    difference_real = 18'(shifted_a_real) - 18'(shifted_b_real);
    difference_imag = 18'(shifted_a_imag) - 18'(shifted_b_imag);
  end

  logic signed [15:0] front_direct_real;
  logic signed [15:0] front_direct_imag;
  logic signed [15:0] front_operand_real;
  logic signed [15:0] front_operand_imag;
  logic signed [15:0] front_twiddle_real;
  logic signed [15:0] front_twiddle_imag;
  logic               front_dit;
  logic               front_within;

  always_ff @(posedge pipeline_clk or negedge rst_n) begin
    if (!rst_n) begin
      front_direct_real <= '0;
      front_direct_imag <= '0;
      front_operand_real <= '0;
      front_operand_imag <= '0;
      front_twiddle_real <= '0;
      front_twiddle_imag <= '0;
      front_dit <= 1'b0;
      front_within <= 1'b0;
    end else begin
      if (operand_dit) begin
        front_direct_real <= shifted_a_real;
        front_direct_imag <= shifted_a_imag;
        front_operand_real <= shifted_b_real;
        front_operand_imag <= shifted_b_imag;
      end else begin
        front_direct_real <= saturate(total_real);
        front_direct_imag <= saturate(total_imag);
        front_operand_real <= saturate(difference_real);
        front_operand_imag <= saturate(difference_imag);
      end
      front_twiddle_real <= select_twiddle[15:0];
      front_twiddle_imag <= select_twiddle[31:16];
      front_dit <= operand_dit;
      front_within <= operand_within;
    end
  end

  // slot spacing and operand range
  assert property (@(posedge core_clk) disable iff (!rst_n) !in_valid || !(|slot_valid[1+BUTTERFLIES:3]))
    else $error("slot issued before the operand registers are free");

  // the shift chosen from the stage peak keeps the multiplier operand inside this range
  logic front_valid;

  assign front_valid = |slot_valid[3+BUTTERFLIES:4];

  assert property (@(posedge core_clk) disable iff (!rst_n)
    !front_valid || (front_operand_real >= -16'sd16384 && front_operand_real <= 16'sd16384 &&
                     front_operand_imag >= -16'sd16384 && front_operand_imag <= 16'sd16384))
    else $error("multiplier operand outside [-2**14, 2**14]");

  // multiplier, first stage
  // each product in two parts, on the twiddle's upper (signed) and lower (unsigned) byte
  logic signed [23:0] product_rr_high;
  logic signed [23:0] product_rr_low;
  logic signed [23:0] product_ii_high;
  logic signed [23:0] product_ii_low;
  logic signed [23:0] product_ri_high;
  logic signed [23:0] product_ri_low;
  logic signed [23:0] product_ir_high;
  logic signed [23:0] product_ir_low;
  logic signed [15:0] product_direct_real;
  logic signed [15:0] product_direct_imag;
  logic               product_dit;
  logic               product_within;

  always_ff @(posedge pipeline_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_rr_high <= '0;
      product_rr_low <= '0;
      product_ii_high <= '0;
      product_ii_low <= '0;
      product_ri_high <= '0;
      product_ri_low <= '0;
      product_ir_high <= '0;
      product_ir_low <= '0;
      product_direct_real <= '0;
      product_direct_imag <= '0;
      product_dit <= 1'b0;
      product_within <= 1'b0;
    end else begin
      product_rr_high <= front_operand_real * high_byte(front_twiddle_real);
      product_rr_low <= front_operand_real * low_byte(front_twiddle_real);
      product_ii_high <= front_operand_imag * high_byte(front_twiddle_imag);
      product_ii_low <= front_operand_imag * low_byte(front_twiddle_imag);
      product_ri_high <= front_operand_real * high_byte(front_twiddle_imag);
      product_ri_low <= front_operand_real * low_byte(front_twiddle_imag);
      product_ir_high <= front_operand_imag * high_byte(front_twiddle_real);
      product_ir_low <= front_operand_imag * low_byte(front_twiddle_real);
      product_direct_real <= front_direct_real;
      product_direct_imag <= front_direct_imag;
      product_dit <= front_dit;
      product_within <= front_within;
    end
  end

  // multiplier, second stage
  logic signed [32:0] sum_real;
  logic signed [32:0] sum_imag;
  logic signed [15:0] sum_direct_real;
  logic signed [15:0] sum_direct_imag;
  logic               sum_dit;
  logic               sum_within;

  always_ff @(posedge pipeline_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_real <= '0;
      sum_imag <= '0;
      sum_direct_real <= '0;
      sum_direct_imag <= '0;
      sum_dit <= 1'b0;
      sum_within <= 1'b0;
    end else begin
      sum_real <= joined(product_rr_high, product_rr_low) - joined(product_ii_high, product_ii_low) + 33'sd16384;
      sum_imag <= joined(product_ri_high, product_ri_low) + joined(product_ir_high, product_ir_low) + 33'sd16384;
      sum_direct_real <= product_direct_real;
      sum_direct_imag <= product_direct_imag;
      sum_dit <= product_dit;
      sum_within <= product_within;
    end
  end

  // rounding, DIT sum and difference
  logic signed [15:0] twiddled_real;
  logic signed [15:0] twiddled_imag;
  logic signed [17:0] upper_real;
  logic signed [17:0] upper_imag;
  logic signed [17:0] lower_real;
  logic signed [17:0] lower_imag;

  always_comb begin
    twiddled_real = round15_biased(sum_real);
    twiddled_imag = round15_biased(sum_imag);
    upper_real = 18'(sum_direct_real) + 18'(twiddled_real);
    upper_imag = 18'(sum_direct_imag) + 18'(twiddled_imag);
    lower_real = 18'(sum_direct_real) - 18'(twiddled_real);
    lower_imag = 18'(sum_direct_imag) - 18'(twiddled_imag);
  end

  logic [31:0] round_a;
  logic [31:0] round_b;
  logic        round_within;

  always_ff @(posedge pipeline_clk or negedge rst_n) begin
    if (!rst_n) begin
      round_a <= '0;
      round_b <= '0;
      round_within <= 1'b0;
    end else begin
      if (sum_dit) begin
        round_a <= {saturate(upper_imag), saturate(upper_real)};
        round_b <= {saturate(lower_imag), saturate(lower_real)};
      end else begin
        round_a <= {sum_direct_imag, sum_direct_real};
        round_b <= {twiddled_imag, twiddled_real};
      end
      round_within <= sum_within;
    end
  end

  // first butterfly held for the second
  logic [31:0] first_a;
  logic [31:0] first_b;

  always_ff @(posedge pipeline_clk or negedge rst_n) begin
    if (!rst_n) begin
      first_a <= '0;
      first_b <= '0;
    end else begin
      first_a <= round_a;
      first_b <= round_b;
    end
  end

  // write-back register
  always_ff @(posedge pipeline_clk or negedge rst_n) begin
    if (!rst_n) begin
      x_result <= '0;
      y_result <= '0;
    end else if (round_within) begin
      x_result <= {first_b, first_a};
      y_result <= {round_b, round_a};
    end else begin
      x_result <= {round_a, first_a};
      y_result <= {round_b, first_b};
    end
  end

  // result levels
  always_comb begin
    for (int half = 0; half < 2; half++) begin
      out_level[2*half+:2] = level(x_result[32*half+:16]) | level(x_result[32*half+16+:16]) |
                             level(y_result[32*half+:16]) | level(y_result[32*half+16+:16]);
    end
  end

endmodule
