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

  function automatic logic signed [15:0] round15(input logic signed [32:0] value);
    logic signed [32:0] rounded;
    rounded = value + 33'sd16384;
    return saturate(rounded[32:15]);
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

  // operand registers
  // loaded on the free-running clock in the cycle of in_valid, which comes before the registered gate enable
  // can open, and held until the last butterfly of the slot has been selected
  logic [PAIRS-1:0][63:0] operand_x;
  logic [PAIRS-1:0][63:0] operand_y;
  logic [63:0]            operand_twiddle;
  logic [3:0]             operand_shift;
  logic                   operand_within;
  logic                   operand_dit;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_x <= '0;
      operand_y <= '0;
      operand_twiddle <= '0;
      operand_shift <= '0;
      operand_within <= 1'b0;
      operand_dit <= 1'b0;
    end else if (in_valid) begin
      for (int pair = 0; pair < PAIRS; pair++) begin
        operand_x[pair] <= bank_word[64*x_select[2*pair+:2]+:64];
        operand_y[pair] <= bank_word[64*y_select[2*pair+:2]+:64];
      end
      operand_twiddle <= twiddle;
      operand_shift <= shift;
      operand_within <= within_mode;
      operand_dit <= dit;
    end
  end

  // butterfly selection
  logic [63:0] select_x;
  logic [63:0] select_y;
  logic        select_second;
  logic signed [15:0] select_a_real;
  logic signed [15:0] select_a_imag;
  logic signed [15:0] select_b_real;
  logic signed [15:0] select_b_imag;
  logic [31:0]        select_twiddle;
  logic [1:0]         select_shift;

  always_comb begin
    select_x = operand_x[0];
    select_y = operand_y[0];
    select_second = 1'b0;
    for (int index = 1; index < BUTTERFLIES; index++) begin
      if (slot_valid[3+index]) begin
        select_x = operand_x[index/2];
        select_y = operand_y[index/2];
        select_second = (index % 2) == 1;
      end
    end
  end

  always_comb begin
    if (operand_within) begin
      {select_a_imag, select_a_real} = select_second ? select_y[31:0] : select_x[31:0];
      {select_b_imag, select_b_real} = select_second ? select_y[63:32] : select_x[63:32];
      select_twiddle = operand_twiddle[31:0];
      select_shift = operand_shift[1:0];
    end else begin
      {select_a_imag, select_a_real} = select_second ? select_x[63:32] : select_x[31:0];
      {select_b_imag, select_b_real} = select_second ? select_y[63:32] : select_y[31:0];
      select_twiddle = select_second ? operand_twiddle[63:32] : operand_twiddle[31:0];
      select_shift = select_second ? operand_shift[3:2] : operand_shift[1:0];
    end
  end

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
  logic signed [31:0] product_rr;
  logic signed [31:0] product_ii;
  logic signed [31:0] product_ri;
  logic signed [31:0] product_ir;
  logic signed [15:0] product_direct_real;
  logic signed [15:0] product_direct_imag;
  logic               product_dit;
  logic               product_within;

  always_ff @(posedge pipeline_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_rr <= '0;
      product_ii <= '0;
      product_ri <= '0;
      product_ir <= '0;
      product_direct_real <= '0;
      product_direct_imag <= '0;
      product_dit <= 1'b0;
      product_within <= 1'b0;
    end else begin
      product_rr <= front_operand_real * front_twiddle_real;
      product_ii <= front_operand_imag * front_twiddle_imag;
      product_ri <= front_operand_real * front_twiddle_imag;
      product_ir <= front_operand_imag * front_twiddle_real;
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
      sum_real <= product_rr - product_ii;
      sum_imag <= product_ri + product_ir;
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
    twiddled_real = round15(sum_real);
    twiddled_imag = round15(sum_imag);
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
