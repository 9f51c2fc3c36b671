`timescale 1ns / 1ps

module input_writer_tb;

  localparam realtime CORE_HALF = 4.386ns;

  typedef enum int {
    REF_IDLE,
    REF_SYNC,
    REF_FILLING,
    REF_COMPLETE
  } ref_state_t;

  logic core_clk;
  logic core_rst_n;
  logic rst_n;
  logic event_rst_n;

  initial begin
    core_clk = 1'b0;
    forever begin
      #(CORE_HALF);
      core_clk = !core_clk;
    end
  end

  bfi_reset_sync u_core_reset_sync (
    .clk        (core_clk),
    .rst_port_n (core_rst_n),
    .test_mode  (1'b0),
    .rst_n      (rst_n)
  );

  logic         elem_valid;
  logic [35:0]  elem_data;
  logic         enable;
  logic         swap;
  logic         block_ready;
  logic [1:0]   block_shift;
  logic         fill_set;
  logic         overrun_toggle;
  logic         tag_error_toggle;
  logic [3:0]   fill_men;
  logic [3:0]   fill_wen;
  logic [35:0]  fill_addr;
  logic [255:0] fill_din;
  logic [255:0] fill_mask;
  logic         ovl_men;
  logic         ovl_wen;
  logic         ovl_ren;
  logic [8:0]   ovl_addr;
  logic [63:0]  ovl_din;
  logic [63:0]  ovl_mask;
  logic [63:0]  ovl_dout_q;

  bfi_input_writer dut (
    .core_clk         (core_clk),
    .rst_n            (rst_n),
    .event_rst_n      (event_rst_n),
    .elem_valid       (elem_valid),
    .elem_data        (elem_data),
    .enable           (enable),
    .swap             (swap),
    .block_ready      (block_ready),
    .block_shift      (block_shift),
    .fill_set         (fill_set),
    .overrun_toggle   (overrun_toggle),
    .tag_error_toggle (tag_error_toggle),
    .fill_men         (fill_men),
    .fill_wen         (fill_wen),
    .fill_addr        (fill_addr),
    .fill_din         (fill_din),
    .fill_mask        (fill_mask),
    .ovl_men          (ovl_men),
    .ovl_wen          (ovl_wen),
    .ovl_ren          (ovl_ren),
    .ovl_addr         (ovl_addr),
    .ovl_din          (ovl_din),
    .ovl_mask         (ovl_mask),
    .ovl_dout_q       (ovl_dout_q)
  );

  bfi_sram_512x64 u_overlap (
    .clk      (core_clk),
    .rst_n    (rst_n),
    .men      (ovl_men),
    .wen      (ovl_wen),
    .ren      (ovl_ren),
    .addr     (ovl_addr),
    .din      (ovl_din),
    .bit_mask (ovl_mask),
    .dout_q   (ovl_dout_q)
  );

  // spectra banks, the filling set on the writer's ports
  logic        engine_ren;
  logic [8:0]  engine_addr;
  logic [63:0] bank_dout [2][4];

  for (genvar set = 0; set < 2; set++) begin : g_set
    for (genvar bank = 0; bank < 4; bank++) begin : g_bank
      logic filling;

      assign filling = (fill_set == 1'(set));

      bfi_sram_512x64 u_spectra (
        .clk      (core_clk),
        .rst_n    (rst_n),
        .men      (filling ? fill_men[bank] : engine_ren),
        .wen      (filling ? fill_wen[bank] : 1'b0),
        .ren      (filling ? 1'b0 : engine_ren),
        .addr     (filling ? fill_addr[9*bank +: 9] : engine_addr),
        .din      (fill_din[64*bank +: 64]),
        .bit_mask (fill_mask[64*bank +: 64]),
        .dout_q   (bank_dout[set][bank])
      );
    end
  end

  // scheduler stand-in, taking a block in its first waiting cycle
  logic engine_idle;

  assign swap = block_ready && engine_idle && enable;

  // reference model of the stream, on the same edges as the writer
  ref_state_t  ref_state;
  int          ref_element;
  int          ref_position;
  bit          ref_overrun_pending;
  bit          ref_overrun_flipped;
  bit          overrun_word;
  bit          ref_tag_error_flipped;
  logic        ref_fill_set;
  logic        ref_overrun_toggle;
  logic        ref_tag_error_toggle;
  logic        ref_word_valid;
  logic [35:0] ref_word;
  logic [31:0] ref_block [16][256];
  logic [31:0] ref_waiting [16][256];
  logic [31:0] ref_taken [16][256];
  int          blocks_taken;
  int          overrun_events;
  int          tag_error_events;

  function automatic int peak_shift(input logic [31:0] block [16][256]);
    logic [15:0] peak;
    logic [15:0] value;
    peak = '0;
    for (int element = 0; element < 16; element++) begin
      for (int position = 0; position < 256; position++) begin
        for (int part = 0; part < 2; part++) begin
          value = block[element][position][16*part +: 16];
          peak = peak | (value[15] ? ~value : value);
        end
      end
    end
    return peak[14] ? 2 : (peak[13] ? 1 : 0);
  endfunction

  task automatic ref_restart_zero();
    for (int element = 0; element < 16; element++) begin
      for (int position = 0; position < 64; position++) begin
        ref_block[element][position] = '0;
      end
    end
  endtask

  task automatic ref_store(input int element, input int position, input logic [31:0] sample);
    ref_block[element][position] = sample;
    ref_element = (element + 1) % 16;
    ref_position = (element == 15) ? position + 1 : position;
    ref_state = REF_FILLING;
    if (element == 15 && position == 255) begin
      ref_state = REF_COMPLETE;
      ref_waiting = ref_block;
      ref_element = 0;
      ref_position = 64;
    end
  endtask

  always @(posedge core_clk) begin
    bit tag_error;
    if (!event_rst_n) begin
      ref_overrun_toggle = 1'b0;
      ref_tag_error_toggle = 1'b0;
    end
    if (!rst_n) begin
      ref_state = REF_IDLE;
      ref_element = 0;
      ref_position = 64;
      ref_overrun_pending = 0;
      ref_overrun_flipped = 0;
      ref_tag_error_flipped = 0;
      ref_fill_set = 1'b0;
      ref_word_valid = 1'b0;
    end else begin
      tag_error = 0;
      overrun_word = 0;
      if (swap) begin
        ref_fill_set = !ref_fill_set;
        ref_taken = ref_waiting;
      end

      if (!enable) begin
        ref_state = REF_IDLE;
        ref_overrun_pending = 0;
      end else begin
        if (swap && ref_state == REF_COMPLETE) begin
          if (ref_overrun_pending) begin
            ref_state = REF_SYNC;
            ref_restart_zero();
          end else begin
            ref_state = REF_FILLING;
            for (int element = 0; element < 16; element++) begin
              for (int position = 0; position < 64; position++) begin
                ref_block[element][position] = ref_block[element][192 + position];
              end
            end
          end
          ref_overrun_pending = 0;
        end

        if (ref_state == REF_IDLE) begin
          ref_state = REF_SYNC;
          ref_restart_zero();
        end

        if (ref_word_valid) begin
          case (ref_state)
            REF_SYNC: begin
              if (ref_word[35:32] == 4'd0) begin
                ref_store(0, 64, ref_word[31:0]);
              end
            end
            REF_FILLING: begin
              if (int'(ref_word[35:32]) == ref_element) begin
                ref_store(ref_element, ref_position, ref_word[31:0]);
              end else begin
                tag_error = 1;
                tag_error_events++;
                ref_restart_zero();
                ref_state = REF_SYNC;
                if (ref_word[35:32] == 4'd0) begin
                  ref_store(0, 64, ref_word[31:0]);
                end
              end
            end
            REF_COMPLETE: begin
              overrun_word = 1;
              ref_overrun_pending = 1;
            end
            default: begin
            end
          endcase
        end
      end

      if (overrun_word && !ref_overrun_flipped) begin
        ref_overrun_toggle = !ref_overrun_toggle;
        overrun_events++;
      end
      ref_overrun_flipped = overrun_word && !ref_overrun_flipped;

      if (tag_error && !ref_tag_error_flipped) begin
        ref_tag_error_toggle = !ref_tag_error_toggle;
      end
      ref_tag_error_flipped = tag_error && !ref_tag_error_flipped;

      ref_word_valid = elem_valid;
      ref_word = elem_data;
    end
  end

  // check bookkeeping
  int case_errors;
  int passed;
  int failed;

  task automatic expect_equal(input string what, input logic [63:0] seen, input logic [63:0] wanted);
    if (seen !== wanted) begin
      if (case_errors < 10) begin
        $display("  mismatch %s: got 0x%0h, expected 0x%0h at %0t", what, seen, wanted, $time);
      end
      case_errors++;
    end
  endtask

  task automatic begin_case();
    case_errors = 0;
  endtask

  task automatic end_case(input string name);
    if (case_errors == 0) begin
      $display("PASS input_writer/%s", name);
      passed++;
    end else begin
      $display("FAIL input_writer/%s (%0d mismatches)", name, case_errors);
      failed++;
    end
  endtask

  // port-level comparison with the reference after every edge
  always @(negedge core_clk) begin
    if (rst_n) begin
      expect_equal("block_ready", 64'(block_ready), 64'(ref_state == REF_COMPLETE));
      expect_equal("fill_set", 64'(fill_set), 64'(ref_fill_set));
      expect_equal("overrun_toggle", 64'(overrun_toggle), 64'(ref_overrun_toggle));
      expect_equal("tag_error_toggle", 64'(tag_error_toggle), 64'(ref_tag_error_toggle));
    end
  end

  // engine stand-in reading back the taken set
  int engine_extra_cycles;

  task automatic engine_run();
    int          set;
    logic [31:0] expected [16][256];
    int          shift;
    set = fill_set ? 0 : 1;
    expected = ref_taken;
    shift = peak_shift(expected);
    expect_equal("block_shift", 64'(block_shift), 64'(shift));
    for (int row = 0; row < 512; row++) begin
      @(posedge core_clk);
      #1ns;
      engine_ren = 1'b1;
      engine_addr = 9'(row);
      @(posedge core_clk);
      #1ns;
      engine_ren = 1'b0;
      @(posedge core_clk);
      @(negedge core_clk);
      for (int bank = 0; bank < 4; bank++) begin
        int element;
        int row_in_element;
        int word;
        element = row / 32;
        row_in_element = row % 32;
        word = bank ^ ((($countones(element) % 2) << 1) | ($countones(row_in_element) % 2));
        for (int half = 0; half < 2; half++) begin
          expect_equal($sformatf("set %0d element %0d position %0d", set, element, 8 * row_in_element + 2 * word + half),
                       64'(bank_dout[set][bank][32*half +: 32]), 64'(expected[element][8 * row_in_element + 2 * word + half]));
        end
      end
    end
  endtask

  initial begin
    engine_idle = 1'b1;
    engine_ren = 1'b0;
    engine_addr = '0;
    forever begin
      @(posedge core_clk);
      if (swap) begin
        #1ns;
        engine_idle = 1'b0;
        blocks_taken++;
        engine_run();
        repeat (engine_extra_cycles) begin
          @(posedge core_clk);
        end
        #1ns;
        engine_idle = 1'b1;
      end
    end
  end

  // stream driver
  int gap_percent;
  int large_percent;

  function automatic logic [31:0] random_sample();
    logic [15:0] i_value;
    logic [15:0] q_value;
    if ($urandom_range(99) < large_percent) begin
      i_value = 16'($urandom);
      q_value = 16'($urandom);
    end else begin
      i_value = 16'($signed(11'($urandom)));
      q_value = 16'($signed(11'($urandom)));
    end
    return {q_value, i_value};
  endfunction

  task automatic send_word(input logic [3:0] tag, input logic [31:0] sample);
    while ($urandom_range(99) < gap_percent) begin
      @(posedge core_clk);
      #1ns;
      elem_valid = 1'b0;
    end
    @(posedge core_clk);
    #1ns;
    elem_valid = 1'b1;
    elem_data = {tag, sample};
  endtask

  task automatic idle_cycles(input int count);
    repeat (count) begin
      @(posedge core_clk);
      #1ns;
      elem_valid = 1'b0;
    end
  endtask

  task automatic send_sample_times(input int count);
    for (int time_index = 0; time_index < count; time_index++) begin
      for (int element = 0; element < 16; element++) begin
        send_word(4'(element), random_sample());
      end
    end
  endtask

  task automatic send_blocks(input int count);
    send_sample_times(192 * count);
  endtask

  task automatic wait_engine();
    idle_cycles(2);
    while (!engine_idle || block_ready) begin
      idle_cycles(1);
    end
  endtask

  // completes the block in progress, or sends a whole one from sync
  task automatic finish_block();
    int element;
    int position;
    idle_cycles(3);
    if (ref_state == REF_FILLING) begin
      element = ref_element;
      position = ref_position;
      while (position < 256) begin
        send_word(4'(element), random_sample());
        element = (element + 1) % 16;
        if (element == 0) begin
          position++;
        end
      end
    end else if (ref_state != REF_COMPLETE) begin
      send_blocks(1);
    end
    wait_engine();
  endtask

  // restore words that waited in the buffer behind sample writes
  int full_buffer_pops;

  always @(posedge core_clk) begin
    if (rst_n && dut.pop) begin
      full_buffer_pops++;
    end
  end

  // watchdog
  initial begin
    #200ms;
    $display("FAIL input_writer/watchdog");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

  int taken_before;
  int overruns_before;
  int tag_errors_before;

  initial begin
    passed = 0;
    failed = 0;
    full_buffer_pops = 0;
    blocks_taken = 0;
    overrun_events = 0;
    tag_error_events = 0;
    engine_extra_cycles = 0;
    gap_percent = 0;
    large_percent = 5;
    elem_valid = 1'b0;
    elem_data = '0;
    enable = 1'b0;
    core_rst_n = 1'b0;
    event_rst_n = 1'b0;
    idle_cycles(10);
    core_rst_n = 1'b1;
    event_rst_n = 1'b1;
    idle_cycles(10);

    // words are ignored while CTRL.ENABLE is clear
    begin_case();
    send_sample_times(4);
    idle_cycles(4);
    expect_equal("fill_men while idle", 64'(fill_men), 0);
    expect_equal("ovl_men while idle", 64'(ovl_men), 0);
    expect_equal("block_ready while idle", 64'(block_ready), 0);
    end_case("idle_ignores_words");

    // back-to-back words with the overlap carried
    begin_case();
    enable = 1'b1;
    idle_cycles(2);
    taken_before = blocks_taken;
    send_blocks(4);
    wait_engine();
    expect_equal("blocks taken", 64'(blocks_taken - taken_before), 4);
    expect_equal("overruns", 64'(overrun_events), 0);
    expect_equal("tag errors", 64'(tag_error_events), 0);
    expect_equal("restore words taken from the buffer", 64'(full_buffer_pops > 0), 1);
    end_case("back_to_back_overlap");

    // random gaps and large samples, with shifts of 0, 1 and 2
    begin_case();
    gap_percent = 60;
    taken_before = blocks_taken;
    large_percent = 0;
    send_blocks(1);
    large_percent = 1;
    send_blocks(2);
    large_percent = 0;
    send_blocks(2);
    gap_percent = 10;
    large_percent = 20;
    send_blocks(1);
    wait_engine();
    expect_equal("blocks taken", 64'(blocks_taken - taken_before), 6);
    end_case("gaps_and_block_shift");

    // a peak held only in the overlap sets the next block's shift
    begin_case();
    gap_percent = 0;
    large_percent = 0;
    taken_before = blocks_taken;
    send_sample_times(191);
    for (int element = 0; element < 16; element++) begin
      send_word(4'(element), (element == 9) ? 32'h8000_0000 : 32'h0000_0001);
    end
    send_sample_times(192);
    wait_engine();
    expect_equal("blocks taken", 64'(blocks_taken - taken_before), 2);
    end_case("overlap_peak");

    // a slow engine, so the waiting block meets a word
    begin_case();
    engine_extra_cycles = 5000;
    overruns_before = overrun_events;
    taken_before = blocks_taken;
    send_blocks(3);
    send_sample_times(20);
    wait_engine();
    engine_extra_cycles = 0;
    finish_block();
    send_blocks(1);
    wait_engine();
    expect_equal("overrun events", 64'(overrun_events > overruns_before), 1);
    end_case("overrun_restart");

    // wrong tags, wrong tag 0 and consecutive errors
    begin_case();
    tag_errors_before = tag_error_events;
    taken_before = blocks_taken;
    send_sample_times(100);
    send_word(4'd5, random_sample());
    send_sample_times(50);
    send_word(4'd3, random_sample());
    send_word(4'd0, random_sample());
    send_word(4'd7, random_sample());
    send_word(4'd8, random_sample());
    send_word(4'd0, random_sample());
    send_word(4'd0, random_sample());
    send_word(4'd0, random_sample());
    send_word(4'd2, random_sample());
    send_word(4'd0, random_sample());
    for (int element = 1; element < 16; element++) begin
      send_word(4'(element), random_sample());
    end
    finish_block();
    send_blocks(1);
    wait_engine();
    expect_equal("tag error events", 64'(tag_error_events - tag_errors_before), 6);
    expect_equal("blocks taken", 64'(blocks_taken - taken_before), 2);
    end_case("tag_errors");

    // CTRL.ENABLE cleared mid-block and during a restore, then set again
    begin_case();
    taken_before = blocks_taken;
    send_blocks(1);
    send_sample_times(5);
    idle_cycles(1);
    enable = 1'b0;
    send_sample_times(3);
    enable = 1'b1;
    send_sample_times(100);
    enable = 1'b0;
    idle_cycles(3);
    enable = 1'b1;
    send_blocks(2);
    wait_engine();
    expect_equal("blocks taken", 64'(blocks_taken - taken_before), 3);
    end_case("enable_cleared");

    // core reset mid-block, first word taken at edge 3 of the release
    begin_case();
    taken_before = blocks_taken;
    tag_errors_before = tag_error_events;
    send_sample_times(60);
    core_rst_n = 1'b0;
    send_sample_times(2);
    @(posedge core_clk);
    #2ns;
    core_rst_n = 1'b1;
    elem_valid = 1'b0;
    @(posedge core_clk);
    #1ns;
    @(posedge core_clk);
    #1ns;
    elem_valid = 1'b1;
    elem_data = {4'd0, 32'h1111_2222};
    @(posedge core_clk);
    #1ns;
    elem_data = {4'd0, 32'h3333_4444};
    for (int element = 1; element < 16; element++) begin
      send_word(4'(element), random_sample());
    end
    send_sample_times(191);
    idle_cycles(3);
    expect_equal("element 0 sample 64", 64'(ref_waiting[0][64]), 64'h3333_4444);
    expect_equal("tag errors after release", 64'(tag_error_events - tag_errors_before), 0);
    wait_engine();
    expect_equal("blocks taken", 64'(blocks_taken - taken_before), 1);
    end_case("core_reset");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
