module bfi_beam_reader (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         row_issue,
  input  logic [1:0]   row_code,
  input  logic [3:0]   row_beam,
  input  logic [9:0]   row_exponent,
  input  logic         row_last,
  output logic         row_room,
  input  logic [255:0] bank_word,

  output logic         block_done,
  output logic         beam_valid,
  output logic [39:0]  beam_data,
  input  logic         beam_ready
);

  typedef struct packed {
    logic [1:0] code;
    logic [3:0] beam;
    logic [9:0] exponent;
    logic       last;
  } row_t;

  function automatic logic [14:0] round_half(input logic [15:0] value);
    logic [15:0] total;
    total = value + 16'd1;
    if (value == 16'h7fff)
      return 15'h3fff;
    else
      return total[15:1];
  endfunction

  // requests in flight to the capture flops
  row_t       request_q [2];
  logic       request_valid_q;
  logic       write_slot_q;
  logic [1:0] load_enable_q;
  logic [1:0] committed_q;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      request_q[0] <= '0;
      request_q[1] <= '0;
      request_valid_q <= '0;
      write_slot_q <= 1'b0;
      load_enable_q <= '0;
    end else begin
      request_valid_q <= row_issue;
      if (row_issue)
        request_q[0] <= {row_code, row_beam, row_exponent, row_last};
      request_q[1] <= request_q[0];
      load_enable_q <= '0;
      if (request_valid_q) begin
        load_enable_q[write_slot_q] <= 1'b1;
        write_slot_q <= !write_slot_q;
      end
    end
  end

  // row buffers
  // Each buffer keeps the row in bank order with its word code, and the beat select undoes the bank skew.
  logic [255:0] buffer_word [2];
  row_t         buffer_row [2];
  logic [1:0]   full_q;

  for (genvar slot = 0; slot < 2; slot++) begin : g_buffer
    logic         buffer_clk;
    logic [255:0] word_q;
    row_t         row_q;

    bfi_clock_gate u_clock_gate (
      .clk         (core_clk),
      .enable      (load_enable_q[slot]),
      .test_enable (scan_en),
      .gated_clk   (buffer_clk)
    );

    always_ff @(posedge buffer_clk or negedge rst_n) begin
      if (!rst_n) begin
        word_q <= '0;
        row_q <= '0;
      end else begin
        word_q <= bank_word;
        row_q <= request_q[1];
      end
    end

    assign buffer_word[slot] = word_q;
    assign buffer_row[slot] = row_q;
  end

  // beat select
  logic        read_slot_q;
  logic [2:0]  beat_q;
  logic        take;
  logic        stage_take;
  logic        drained;
  row_t        read_row;
  logic [1:0]  read_bank;

  logic        stage_valid_q;
  logic [31:0] stage_sample_q;
  logic [4:0]  stage_exponent_q;
  logic        stage_band_q;
  logic [3:0]  stage_beam_q;
  logic        stage_last_q;
  logic        last_q;

  assign take = !beam_valid || beam_ready;
  assign stage_take = !stage_valid_q || take;
  assign drained = stage_take && full_q[read_slot_q] && beat_q == 3'd7;
  assign read_row = buffer_row[read_slot_q];
  assign read_bank = beat_q[2:1] ^ read_row.code;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      full_q <= '0;
      read_slot_q <= 1'b0;
      beat_q <= '0;
      stage_valid_q <= 1'b0;
      stage_sample_q <= '0;
      stage_exponent_q <= '0;
      stage_band_q <= 1'b0;
      stage_beam_q <= '0;
      stage_last_q <= 1'b0;
    end else begin
      for (int slot = 0; slot < 2; slot++) begin
        if (load_enable_q[slot])
          full_q[slot] <= 1'b1;
      end
      if (stage_take) begin
        stage_valid_q <= full_q[read_slot_q];
        if (full_q[read_slot_q]) begin
          stage_sample_q <= buffer_word[read_slot_q][64*read_bank+32*beat_q[0]+:32];
          stage_exponent_q <= beat_q[0] ? read_row.exponent[9:5] : read_row.exponent[4:0];
          stage_band_q <= beat_q[0];
          stage_beam_q <= read_row.beam;
          stage_last_q <= read_row.last && beat_q == 3'd7;
          beat_q <= beat_q + 3'd1;
          if (beat_q == 3'd7) begin
            full_q[read_slot_q] <= 1'b0;
            read_slot_q <= !read_slot_q;
          end
        end
      end
    end
  end

  // rounding and port register
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      beam_valid <= 1'b0;
      beam_data <= '0;
      last_q <= 1'b0;
      block_done <= 1'b0;
    end else begin
      block_done <= beam_valid && beam_ready && last_q;
      if (take) begin
        beam_valid <= stage_valid_q;
        last_q <= stage_valid_q && stage_last_q;
        if (stage_valid_q) begin
          beam_data[39:35] <= stage_exponent_q;
          beam_data[34] <= stage_band_q;
          beam_data[33:30] <= stage_beam_q;
          beam_data[29:15] <= round_half(stage_sample_q[31:16]);
          beam_data[14:0] <= round_half(stage_sample_q[15:0]);
        end
      end
    end
  end

  // A row counts against the two buffers from its issue until its last beat has left.
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n)
      committed_q <= '0;
    else
      committed_q <= committed_q + 2'(row_issue) - 2'(drained);
  end

  assign row_room = committed_q != 2'd2;

endmodule
