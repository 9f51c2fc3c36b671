`timescale 1ns/1ps

module bfi_tb;

  localparam int BLOCK = 3072;
  localparam int BEAM_BEATS = 192;
  localparam int COEF_WORDS = 512;
  localparam int STREAM_WORDS = 25600;
  localparam int FULLSCALE_WORDS = 6400;
  localparam int PACE_MARGIN = 32;
  localparam int PLAN_MAX = 64;
  localparam int BLOCK_CYCLES_MAX = 24000;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_BLOCK_COUNT = 12'h00c;
  localparam logic [11:0] REG_COEF_ADDR = 12'h010;
  localparam logic [11:0] REG_COEF_WDATA_LO = 12'h014;
  localparam logic [11:0] REG_COEF_WDATA_HI = 12'h018;
  localparam logic [11:0] REG_COEF_RDATA_LO = 12'h01c;
  localparam logic [11:0] REG_COEF_RDATA_HI = 12'h020;
  localparam logic [11:0] REG_CONFIG = 12'h024;
  localparam logic [31:0] ID_VALUE = 32'h4246_4901;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam int ANY = -1;

  localparam int ACCESS_REGISTER = 1;
  localparam int ACCESS_COEF = 2;
  localparam int ACCESS_UNMAPPED = 3;

  localparam int STATUS_BUSY = 0;
  localparam int STATUS_OVERRUN = 1;
  localparam int STATUS_TAG_ERROR = 2;
  localparam int STATUS_CORE_RESET = 3;

  localparam int EXPECT_S0 = 0;
  localparam int EXPECT_S300 = 1;
  localparam int EXPECT_S600 = 2;
  localparam int EXPECT_S900 = 3;
  localparam int EXPECT_FULLSCALE = 4;
  localparam int EXPECT_TAGS = 5;
  localparam int EXPECT_S540 = 6;

  localparam int STREAM_MAIN = 0;
  localparam int STREAM_FULLSCALE = 1;

  localparam int SOURCE_OFF = 0;
  localparam int SOURCE_RATE = 1;
  localparam int SOURCE_FULL = 2;
  localparam int SOURCE_PACED = 3;

  localparam int READY_HIGH = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW = 2;

  localparam int SWAP_ACCESS_NONE = 0;
  localparam int SWAP_ACCESS_READ = 1;
  localparam int SWAP_ACCESS_WRITE = 2;

  localparam int EVENT_TAG_ERROR = 1;
  localparam int EVENT_OVERRUN = 2;

  // ports
  logic core_clk = 1'b0;
  logic axi_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
  logic elem_valid = 1'b0;
  logic [35:0] elem_data = '0;
  logic beam_valid;
  logic beam_ready = 1'b0;
  logic [39:0] beam_data;
  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [11:0] s_axi_awaddr = '0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b1;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [11:0] s_axi_araddr = '0;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b1;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  bfi dut (
    .core_clk(core_clk),
    .axi_clk(axi_clk),
    .core_rst_n(core_rst_n),
    .axi_rst_n(axi_rst_n),
    .elem_valid(elem_valid),
    .elem_data(elem_data),
    .beam_valid(beam_valid),
    .beam_ready(beam_ready),
    .beam_data(beam_data),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // vectors
  logic [35:0] stream_words [0:STREAM_WORDS-1];
  logic [35:0] fullscale_words [0:FULLSCALE_WORDS-1];
  logic [63:0] coef_image [0:COEF_WORDS-1];
  logic [63:0] coef_alt_image [0:COEF_WORDS-1];
  logic [39:0] expect_s0 [0:8*BLOCK-1];
  logic [39:0] expect_s300 [0:6*BLOCK-1];
  logic [39:0] expect_s600 [0:5*BLOCK-1];
  logic [39:0] expect_s900 [0:3*BLOCK-1];
  logic [39:0] expect_fullscale [0:2*BLOCK-1];
  logic [39:0] expect_tags [0:16*BLOCK-1];
  logic [39:0] expect_s540 [0:5*BLOCK-1];

  int cycle = 0;
  string test_name = "workload";
  real period_ns = 8.771;
  bit failed = 1'b0;
  bit quiet_inputs = 1'b0;
  int watchdog_cycles = 60000;

  function automatic void fail(input string reason);
    if (!failed)
      $display("BENCH FAIL %s: %s (core cycle %0d)", test_name, reason, cycle);
    failed = 1'b1;
    $error("%s", reason);
    $finish;
  endfunction

  function automatic logic [3:0] bitrev4(input int value);
    return {value[0], value[1], value[2], value[3]};
  endfunction

  // clocks: axi_clk rises with every second core_clk edge, starting with the first
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      core_clk = 1'b1;
      axi_clk = ~axi_clk;
      #(period_ns / 2.0);
      core_clk = 1'b0;
    end
  end

  // expected output, one entry per block
  int plan_file [PLAN_MAX] = '{default: 0};
  int plan_block [PLAN_MAX] = '{default: 0};
  int plan_len = 0;

  function automatic logic [39:0] expected_beat(input int file, input int block, input int beat);
    int index;
    index = block * BLOCK + beat;
    case (file)
      EXPECT_S0: return expect_s0[index];
      EXPECT_S300: return expect_s300[index];
      EXPECT_S600: return expect_s600[index];
      EXPECT_S900: return expect_s900[index];
      EXPECT_TAGS: return expect_tags[index];
      EXPECT_S540: return expect_s540[index];
      default: return expect_fullscale[index];
    endcase
  endfunction

  function automatic string file_label(input int file);
    case (file)
      EXPECT_S0: return "expect_s0";
      EXPECT_S300: return "expect_s300";
      EXPECT_S600: return "expect_s600";
      EXPECT_S900: return "expect_s900";
      EXPECT_TAGS: return "expect_tags";
      EXPECT_S540: return "expect_s540";
      default: return "fullscale_expect_s0";
    endcase
  endfunction

  // core side monitor
  logic core_rst_seen = 1'b1;
  int core_rst_edge = 0;
  bit core_judged = 1'b0;
  int sink_block = 0;
  int sink_beat = 0;
  int sink_done = 0;
  int sink_end_cycle [PLAN_MAX] = '{default: -1};
  bit beat_held = 1'b0;
  logic [39:0] beat_held_data = '0;

  always @(posedge core_clk) begin : core_monitor
    int edge_count;
    bit in_reset;
    logic [39:0] want;
    int beam_position;

    edge_count = (core_rst_n !== core_rst_seen) ? 0 : core_rst_edge + 1;
    if (edge_count > 1000000)
      edge_count = 1000000;
    in_reset = core_rst_n ? (edge_count <= 2) : (edge_count >= 3);
    if (test_mode)
      in_reset = !core_rst_n || edge_count == 0;
    core_rst_seen <= core_rst_n;
    core_rst_edge <= edge_count;
    cycle <= cycle + 1;

    // the reset drops the partial, waiting and running blocks
    if (!core_rst_n && edge_count == 3) begin
      core_judged <= 1'b1;
      sink_block <= plan_len;
      sink_beat <= 0;
    end

    if (core_judged) begin
      if (in_reset) begin
        if (beam_valid !== 1'b0)
          fail("beam_valid high while the core is in reset");
      end else begin
        if (beat_held && (beam_valid !== 1'b1 || beam_data !== beat_held_data))
          fail($sformatf("beat changed while beam_ready was low: %010h, valid %b, then %010h", beat_held_data,
                         beam_valid, beam_data));
        if (beam_valid === 1'b1) begin
          if (sink_block >= plan_len)
            fail($sformatf("beat %010h while no block is expected", beam_data));
          else if (beam_ready === 1'b1) begin
            want = expected_beat(plan_file[sink_block], plan_block[sink_block], sink_beat);
            beam_position = sink_beat / BEAM_BEATS;
            if (beam_data[33:30] !== bitrev4(beam_position) || beam_data[34] !== sink_beat[0])
              fail($sformatf("%s block %0d beat %0d: beam %0d band %0d, expected beam %0d band %0d (data %010h)",
                             file_label(plan_file[sink_block]), plan_block[sink_block], sink_beat, beam_data[33:30],
                             beam_data[34], bitrev4(beam_position), sink_beat[0], beam_data));
            if (beam_data !== want)
              fail($sformatf("%s block %0d beat %0d: expected %010h, got %010h", file_label(plan_file[sink_block]),
                             plan_block[sink_block], sink_beat, want, beam_data));
            if (sink_beat == BLOCK - 1) begin
              sink_end_cycle[sink_block] <= cycle + 1;
              sink_block <= sink_block + 1;
              sink_beat <= 0;
              sink_done <= sink_done + 1;
            end else
              sink_beat <= sink_beat + 1;
          end
        end
      end
    end
    beat_held <= !in_reset && beam_valid === 1'b1 && beam_ready !== 1'b1;
    beat_held_data <= beam_data;
  end

  // watchdog
  always @(posedge core_clk)
    if (cycle > watchdog_cycles)
      fail($sformatf("watchdog: run still going after %0d core cycles", watchdog_cycles));

  // axi side monitor
  int axi_edge = 0;
  logic axi_rst_seen = 1'b1;
  int axi_rst_edge = 0;
  logic core_rst_seen_axi = 1'b1;
  int core_rst_edge_axi = 0;
  bit axi_judged = 1'b0;
  bit aw_waiting = 1'b0;
  bit w_waiting = 1'b0;
  bit b_outstanding = 1'b0;
  bit r_outstanding = 1'b0;
  bit b_held = 1'b0;
  logic [1:0] b_held_resp = '0;
  bit r_held = 1'b0;
  logic [1:0] r_held_resp = '0;
  logic [31:0] r_held_data = '0;
  bit mon_aw_fire = 1'b0;
  bit mon_w_fire = 1'b0;
  bit mon_ar_fire = 1'b0;
  bit mon_b_fire = 1'b0;
  bit mon_r_fire = 1'b0;
  bit mon_bvalid = 1'b0;
  bit mon_rvalid = 1'b0;
  logic [1:0] mon_bresp = '0;
  logic [1:0] mon_rresp = '0;
  logic [31:0] mon_rdata = '0;
  bit mon_core_reset = 1'b0;
  bit core_reset_history [16] = '{default: 1'b0};

  always @(posedge axi_clk) begin : axi_monitor
    int edge_count;
    int core_count;
    bit in_reset;
    bit core_reset;
    bit aw_fire, w_fire, ar_fire, b_fire, r_fire;
    bit aw_have, w_have, b_next;

    edge_count = (axi_rst_n !== axi_rst_seen) ? 0 : axi_rst_edge + 1;
    if (edge_count > 1000000)
      edge_count = 1000000;
    core_count = (core_rst_n !== core_rst_seen_axi) ? 0 : core_rst_edge_axi + 1;
    if (core_count > 1000000)
      core_count = 1000000;

    // readies rise at edge 3 of release, so they are sampled low up to that edge
    in_reset = axi_rst_n ? (edge_count <= 3) : (edge_count >= 3);
    core_reset = core_rst_n ? (core_count <= 2) : (core_count >= 3);

    // in test_mode both resets act at once and the readies rise at edge 0 of release
    if (test_mode) begin
      in_reset = !axi_rst_n || edge_count == 0;
      core_reset = !core_rst_n;
    end

    axi_rst_seen <= axi_rst_n;
    axi_rst_edge <= edge_count;
    core_rst_seen_axi <= core_rst_n;
    core_rst_edge_axi <= core_count;
    axi_edge <= axi_edge + 1;
    if (!axi_rst_n && edge_count == 3)
      axi_judged <= 1'b1;

    aw_fire = s_axi_awvalid === 1'b1 && s_axi_awready === 1'b1;
    w_fire = s_axi_wvalid === 1'b1 && s_axi_wready === 1'b1;
    ar_fire = s_axi_arvalid === 1'b1 && s_axi_arready === 1'b1;
    b_fire = s_axi_bvalid === 1'b1 && s_axi_bready === 1'b1;
    r_fire = s_axi_rvalid === 1'b1 && s_axi_rready === 1'b1;

    if (axi_judged) begin
      if (in_reset) begin
        if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0)
          fail($sformatf("AXI ready high while the AXI side is in reset (aw %b w %b ar %b)", s_axi_awready,
                         s_axi_wready, s_axi_arready));
        if (s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0)
          fail("AXI response valid while the AXI side is in reset");
      end else begin
        if (s_axi_awready !== !(aw_waiting || b_outstanding))
          fail($sformatf("awready %b with address waiting %b, response outstanding %b", s_axi_awready, aw_waiting,
                         b_outstanding));
        if (s_axi_wready !== !(w_waiting || b_outstanding))
          fail($sformatf("wready %b with data waiting %b, response outstanding %b", s_axi_wready, w_waiting,
                         b_outstanding));
        if (s_axi_arready !== !r_outstanding)
          fail($sformatf("arready %b with read response outstanding %b", s_axi_arready, r_outstanding));
        if (s_axi_bvalid === 1'b1 && !b_outstanding)
          fail("bvalid without a write request");
        if (s_axi_rvalid === 1'b1 && !r_outstanding)
          fail("rvalid without a read request");
        if (s_axi_bvalid === 1'b1 && s_axi_bresp !== OKAY && s_axi_bresp !== SLVERR)
          fail($sformatf("bresp %b is neither OKAY nor SLVERR", s_axi_bresp));
        if (s_axi_rvalid === 1'b1 && s_axi_rresp !== OKAY && s_axi_rresp !== SLVERR)
          fail($sformatf("rresp %b is neither OKAY nor SLVERR", s_axi_rresp));
        if (b_held && (s_axi_bvalid !== 1'b1 || s_axi_bresp !== b_held_resp))
          fail("write response changed before bready");
        if (r_held && (s_axi_rvalid !== 1'b1 || s_axi_rresp !== r_held_resp || s_axi_rdata !== r_held_data))
          fail("read response changed before rready");
      end
    end

    if (in_reset) begin
      aw_waiting <= 1'b0;
      w_waiting <= 1'b0;
      b_outstanding <= 1'b0;
      r_outstanding <= 1'b0;
      b_held <= 1'b0;
      r_held <= 1'b0;
    end else begin
      aw_have = aw_waiting || aw_fire;
      w_have = w_waiting || w_fire;
      b_next = b_outstanding && !b_fire;
      if (aw_have && w_have) begin
        aw_waiting <= 1'b0;
        w_waiting <= 1'b0;
        b_next = 1'b1;
      end else begin
        aw_waiting <= aw_have;
        w_waiting <= w_have;
      end
      b_outstanding <= b_next;
      r_outstanding <= (r_outstanding && !r_fire) || ar_fire;
      b_held <= s_axi_bvalid === 1'b1 && s_axi_bready !== 1'b1;
      r_held <= s_axi_rvalid === 1'b1 && s_axi_rready !== 1'b1;
    end
    b_held_resp <= s_axi_bresp;
    r_held_resp <= s_axi_rresp;
    r_held_data <= s_axi_rdata;

    mon_aw_fire <= aw_fire;
    mon_w_fire <= w_fire;
    mon_ar_fire <= ar_fire;
    mon_b_fire <= b_fire;
    mon_r_fire <= r_fire;
    mon_bvalid <= s_axi_bvalid === 1'b1;
    mon_rvalid <= s_axi_rvalid === 1'b1;
    mon_bresp <= s_axi_bresp;
    mon_rresp <= s_axi_rresp;
    mon_rdata <= s_axi_rdata;
    mon_core_reset <= core_reset;
    core_reset_history[(axi_edge + 1) % 16] <= core_reset;
  end

  // element source and beam sink, driven between edges
  int source_mode = SOURCE_OFF;
  int source_stream = STREAM_MAIN;
  int source_start = 0;
  int source_next = 0;
  int source_end = 0;
  int source_burst = 0;
  int source_base = 0;
  int source_plan = 0;
  int source_acc = 0;
  int source_skip = -1;
  int source_corrupt = -1;
  logic [3:0] source_corrupt_tag = '0;
  logic [35:0] source_prefix [$];
  int pace_wait = -1;
  int pace_from = -1;
  int source_done_cycle [PLAN_MAX] = '{default: -1};
  int ready_mode = READY_HIGH;
  bit ready_hold = 1'b0;
  int ready_hold_block = -1;
  int ready_hold_until = 32'h7fff_ffff;
  int ready_chance = 8;

  function automatic logic [35:0] source_word(input int index);
    logic [35:0] word;
    word = (source_stream == STREAM_FULLSCALE) ? fullscale_words[index] : stream_words[index];
    if (index == source_corrupt)
      word[35:32] = source_corrupt_tag;
    return word;
  endfunction

  function automatic void note_word(input int index, input int take);
    int plan_index;
    if (index >= source_base && (index - source_base + 1) % BLOCK == 0) begin
      plan_index = source_plan + (index - source_base + 1) / BLOCK - 1;
      if (plan_index < PLAN_MAX)
        source_done_cycle[plan_index] = take;
      if (source_mode == SOURCE_PACED)
        pace_wait = plan_index;
    end
  endfunction

  function automatic bit source_idle();
    return source_prefix.size() == 0 && (source_mode == SOURCE_OFF || source_next >= source_end);
  endfunction

  always @(negedge core_clk) begin : driver
    int take;
    bit send;
    logic [35:0] word;

    take = cycle + 1;
    send = 1'b0;
    word = elem_data;

    // beam_ready
    if (ready_mode == READY_RANDOM) begin
      if (take % 512 == 0)
        ready_chance = $urandom_range(0, 8);
      beam_ready = $urandom_range(0, 7) < ready_chance;
    end else
      beam_ready = ready_mode != READY_LOW;
    if (ready_hold && sink_block == ready_hold_block && sink_beat == BLOCK - 1 && take < ready_hold_until)
      beam_ready = 1'b0;

    // element words
    if (source_mode != SOURCE_OFF && take >= source_start) begin
      if (source_prefix.size() != 0) begin
        word = source_prefix.pop_front();
        send = 1'b1;
      end else begin
        if (source_next == source_skip)
          source_next = source_next + 1;
        if (pace_wait >= 0 && sink_block >= pace_wait) begin
          if (pace_from < 0)
            pace_from = take;
          else if (take >= pace_from + PACE_MARGIN) begin
            pace_wait = -1;
            pace_from = -1;
          end
        end
        if (pace_wait < 0 && source_next < source_end) begin
          if (source_burst > 0) begin
            send = 1'b1;
            source_burst = source_burst - 1;
          end else if (source_mode == SOURCE_RATE) begin
            source_acc = source_acc + 16;
            if (source_acc >= 125) begin
              source_acc = source_acc - 125;
              send = 1'b1;
            end
          end else
            send = 1'b1;
        end
        if (send) begin
          word = source_word(source_next);
          note_word(source_next, take);
          source_next = source_next + 1;
        end
      end
    end
    elem_valid = send;
    if (send)
      elem_data = word;
    else if (!quiet_inputs)
      elem_data = {$urandom, $urandom};
    if (!quiet_inputs)
      scan_in = $urandom;
  end

  // main thread steps: just after a falling core_clk edge, so drivers and monitors never race with it
  task automatic core_step();
    @(negedge core_clk);
    #0.1;
  endtask

  task automatic wait_core(input int count);
    repeat (count) core_step();
  endtask

  // returns just after an axi_clk edge, so the next core edge is not one
  task automatic axi_step();
    do core_step(); while (axi_clk !== 1'b1);
  endtask

  // returns with the next core edge also an axi_clk edge
  task automatic wait_joint();
    do core_step(); while (axi_clk !== 1'b0);
  endtask

  task automatic wait_cycle(input int target);
    while (cycle < target)
      core_step();
  endtask

  task automatic wait_axi_edge(input int target);
    while (axi_edge < target)
      core_step();
  endtask

  task automatic wait_blocks(input int count, input int limit);
    int start;
    start = cycle;
    while (sink_done < count) begin
      if (cycle > start + limit)
        fail($sformatf("%0d blocks expected, %0d complete after %0d cycles (beat %0d of the current block)", count,
                       sink_done, limit, sink_beat));
      core_step();
    end
  endtask

  task automatic wait_block_sent(input int plan_index, input int limit);
    int start;
    start = cycle;
    while (source_done_cycle[plan_index] < 0) begin
      if (cycle > start + limit)
        fail($sformatf("source did not complete block %0d", plan_index));
      core_step();
    end
  endtask

  task automatic wait_source_idle(input int limit);
    int start;
    start = cycle;
    while (!source_idle()) begin
      if (cycle > start + limit)
        fail("source did not finish");
      core_step();
    end
  endtask

  // axi master, one process serving the main thread's requests
  bit master_go = 1'b0;
  bit master_busy = 1'b0;
  bit request_write = 1'b0;
  bit request_read = 1'b0;
  logic [11:0] request_write_address = '0;
  logic [31:0] request_write_data = '0;
  logic [3:0] request_write_strobe = '0;
  logic [11:0] request_read_address = '0;
  int request_at = -1;
  int request_data_lag = 0;
  int request_ready_hold = 0;
  bit request_address_only = 1'b0;
  logic [11:0] write_address = '0;
  logic [11:0] read_address = '0;
  int write_request_edge = 0;
  int read_request_edge = 0;
  bit write_core_reset = 1'b0;
  bit read_core_reset = 1'b0;
  logic [1:0] write_resp = '0;
  logic [1:0] read_resp = '0;
  logic [31:0] read_data = '0;
  int write_latency = 0;
  int read_latency = 0;
  int register_write_latency = 0;
  int register_read_latency = 0;

  function automatic int access_kind(input logic [11:0] address, input bit write);
    logic [11:0] word;
    word = {address[11:2], 2'b00};
    if (word > REG_CONFIG)
      return ACCESS_UNMAPPED;
    if (write && word == REG_COEF_WDATA_HI)
      return ACCESS_COEF;
    if (!write && word == REG_COEF_RDATA_LO)
      return ACCESS_COEF;
    return ACCESS_REGISTER;
  endfunction

  function automatic void check_write_response();
    case (access_kind(write_address, 1'b1))
      ACCESS_REGISTER: begin
        if (write_resp !== OKAY)
          fail($sformatf("write of register %03h answered %b", write_address, write_resp));
        if (write_latency < 1 || write_latency > 2 ||
            (register_write_latency != 0 && write_latency != register_write_latency))
          fail($sformatf("write of register %03h answered %0d axi cycles after its request", write_address,
                         write_latency));
        register_write_latency = write_latency;
      end
      ACCESS_UNMAPPED: begin
        if (write_resp !== SLVERR)
          fail($sformatf("write of unmapped address %03h answered %b", write_address, write_resp));
        if (write_latency > 2)
          fail($sformatf("write of unmapped address %03h answered after %0d axi cycles", write_address, write_latency));
      end
      default: begin
        if (write_core_reset && write_resp !== SLVERR)
          fail("coefficient write accepted while STATUS.CORE_RESET was set");
        if (write_resp !== OKAY && write_resp !== SLVERR)
          fail($sformatf("coefficient write answered %b", write_resp));
      end
    endcase
  endfunction

  function automatic void check_read_response();
    logic [11:0] word;
    word = {read_address[11:2], 2'b00};
    case (access_kind(read_address, 1'b0))
      ACCESS_REGISTER: begin
        if (read_resp !== OKAY)
          fail($sformatf("read of register %03h answered %b", read_address, read_resp));
        if (read_latency < 1 || read_latency > 2 ||
            (register_read_latency != 0 && read_latency != register_read_latency))
          fail($sformatf("read of register %03h answered %0d axi cycles after its request", read_address,
                         read_latency));
        register_read_latency = read_latency;
        case (word)
          REG_ID:
            if (read_data !== ID_VALUE)
              fail($sformatf("ID reads %08h", read_data));
          REG_CTRL:
            if (read_data[31:1] !== '0)
              fail($sformatf("CTRL reads %08h, bits 31:1 set", read_data));
          REG_STATUS: begin
            if (read_data[31:4] !== '0)
              fail($sformatf("STATUS reads %08h, bits 31:4 set", read_data));
            if (read_data[STATUS_CORE_RESET] !== core_reset_history[(read_request_edge + read_latency - 1) % 16])
              fail($sformatf("STATUS.CORE_RESET reads %b for a request at axi edge %0d", read_data[STATUS_CORE_RESET],
                             read_request_edge));
          end
          REG_BLOCK_COUNT:
            if (read_data[31:16] !== '0)
              fail($sformatf("BLOCK_COUNT reads %08h, bits 31:16 set", read_data));
          REG_COEF_ADDR:
            if (read_data[31:9] !== '0)
              fail($sformatf("COEF_ADDR reads %08h, bits 31:9 set", read_data));
          REG_CONFIG:
            if (read_data !== 32'd1 && read_data !== 32'd2)
              fail($sformatf("CONFIG reads %08h, BUTTERFLY_UNITS must be 1 or 2", read_data));
          default: ;
        endcase
      end
      ACCESS_UNMAPPED: begin
        if (read_resp !== SLVERR || read_data !== '0)
          fail($sformatf("read of unmapped address %03h answered %b with %08h", read_address, read_resp, read_data));
        if (read_latency > 2)
          fail($sformatf("read of unmapped address %03h answered after %0d axi cycles", read_address, read_latency));
      end
      default: begin
        if (read_core_reset && read_resp !== SLVERR)
          fail("coefficient read accepted while STATUS.CORE_RESET was set");
        if (read_resp === SLVERR && read_data !== '0)
          fail($sformatf("refused coefficient read returned %08h, not 0", read_data));
        if (read_resp !== OKAY && read_resp !== SLVERR)
          fail($sformatf("coefficient read answered %b", read_resp));
      end
    endcase
  endfunction

  // request_at is the axi edge of the first valid; a positive data lag delays wvalid, a negative one awvalid
  task automatic serve_request();
    int first;
    int limit;
    bit aw_pending, w_pending, ar_pending, aw_taken, w_taken, b_expected, r_expected;

    if (request_at >= 0) begin
      if (axi_edge >= request_at)
        fail($sformatf("axi edge %0d already passed", request_at));
      while (axi_edge < request_at - 1)
        core_step();
    end
    first = axi_edge + 1;
    limit = first + 400;
    aw_pending = request_write;
    w_pending = request_write;
    ar_pending = request_read;
    aw_taken = 1'b0;
    w_taken = 1'b0;
    b_expected = 1'b0;
    r_expected = 1'b0;
    write_latency = -1;
    read_latency = -1;
    if (request_write)
      write_address = request_write_address;
    if (request_read)
      read_address = request_read_address;

    forever begin
      // drives for the next edge
      s_axi_awvalid = aw_pending && axi_edge + 1 >= first - (request_data_lag < 0 ? request_data_lag : 0);
      s_axi_wvalid = w_pending && axi_edge + 1 >= first + (request_data_lag > 0 ? request_data_lag : 0);
      s_axi_arvalid = ar_pending;
      if (s_axi_awvalid)
        s_axi_awaddr = request_write_address;
      else if (!quiet_inputs)
        s_axi_awaddr = $urandom;
      if (s_axi_wvalid) begin
        s_axi_wdata = request_write_data;
        s_axi_wstrb = request_write_strobe;
      end else if (!quiet_inputs) begin
        s_axi_wdata = $urandom;
        s_axi_wstrb = $urandom;
      end
      if (s_axi_arvalid)
        s_axi_araddr = request_read_address;
      else if (!quiet_inputs)
        s_axi_araddr = $urandom;
      s_axi_bready = axi_edge + 1 >= first + request_ready_hold;
      s_axi_rready = s_axi_bready;
      if (!(aw_pending || w_pending || ar_pending || b_expected || r_expected))
        break;
      if (request_address_only && !ar_pending && !aw_pending && !w_pending)
        break;
      if (axi_edge > limit)
        fail($sformatf("AXI access not finished (write %03h, read %03h)", write_address, read_address));

      axi_step();

      // handshakes of the edge just passed
      if (mon_aw_fire) begin
        if (!aw_pending)
          fail("write address taken twice");
        aw_pending = 1'b0;
        aw_taken = 1'b1;
      end
      if (mon_w_fire) begin
        if (!w_pending)
          fail("write data taken twice");
        w_pending = 1'b0;
        w_taken = 1'b1;
      end
      if (aw_taken && w_taken) begin
        aw_taken = 1'b0;
        w_taken = 1'b0;
        b_expected = 1'b1;
        write_request_edge = axi_edge;
        write_core_reset = mon_core_reset;
      end
      if (mon_ar_fire) begin
        if (!ar_pending)
          fail("read address taken twice");
        ar_pending = 1'b0;
        r_expected = 1'b1;
        read_request_edge = axi_edge;
        read_core_reset = mon_core_reset;
      end

      // latency counts to the first edge with the response valid, whatever the ready
      if (b_expected && mon_bvalid && write_latency < 0 && axi_edge > write_request_edge)
        write_latency = axi_edge - write_request_edge;
      if (r_expected && mon_rvalid && read_latency < 0 && axi_edge > read_request_edge)
        read_latency = axi_edge - read_request_edge;
      if (mon_b_fire) begin
        if (!b_expected)
          fail("write response without a request");
        b_expected = 1'b0;
        write_resp = mon_bresp;
        check_write_response();
      end
      if (mon_r_fire) begin
        if (!r_expected)
          fail("read response without a request");
        r_expected = 1'b0;
        read_resp = mon_rresp;
        read_data = mon_rdata;
        check_read_response();
      end
    end
  endtask

  initial begin : axi_master
    forever begin
      wait (master_go);
      master_busy = 1'b1;
      master_go = 1'b0;
      serve_request();
      master_busy = 1'b0;
    end
  end

  task automatic axi_setup(input bit write, input bit read, input logic [11:0] write_to, input logic [31:0] data,
                           input logic [3:0] strobe, input logic [11:0] read_from);
    request_write = write;
    request_read = read;
    request_write_address = write_to;
    request_write_data = data;
    request_write_strobe = strobe;
    request_read_address = read_from;
    request_at = -1;
    request_data_lag = 0;
    request_ready_hold = 0;
    request_address_only = 1'b0;
  endtask

  task automatic axi_start();
    master_go = 1'b1;
  endtask

  task automatic axi_wait();
    wait (!master_go && !master_busy);
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe);
    axi_setup(1'b1, 1'b0, address, data, strobe, 12'h0);
    axi_start();
    axi_wait();
  endtask

  task automatic axi_write_at(input int target, input logic [11:0] address, input logic [31:0] data);
    axi_setup(1'b1, 1'b0, address, data, 4'hf, 12'h0);
    request_at = target;
    axi_start();
    axi_wait();
    if (write_request_edge != target)
      fail($sformatf("write of %03h taken at axi edge %0d, not %0d", address, write_request_edge, target));
  endtask

  task automatic axi_read(input logic [11:0] address);
    axi_setup(1'b0, 1'b1, 12'h0, 32'h0, 4'h0, address);
    axi_start();
    axi_wait();
  endtask

  task automatic axi_read_at(input int target, input logic [11:0] address);
    axi_setup(1'b0, 1'b1, 12'h0, 32'h0, 4'h0, address);
    request_at = target;
    axi_start();
    axi_wait();
    if (read_request_edge != target)
      fail($sformatf("read of %03h taken at axi edge %0d, not %0d", address, read_request_edge, target));
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    axi_write(address, data, 4'hf);
  endtask

  task automatic check_reg(input logic [11:0] address, input logic [31:0] value);
    axi_read(address);
    if (read_data !== value)
      fail($sformatf("register %03h reads %08h, expected %08h", address, read_data, value));
  endtask

  // busy, overrun and tag error: 0, 1 or ANY
  task automatic check_status(input int busy, input int overrun, input int tag_error);
    axi_read(REG_STATUS);
    if (busy != ANY && read_data[STATUS_BUSY] !== busy[0])
      fail($sformatf("STATUS.BUSY reads %b, expected %0d", read_data[STATUS_BUSY], busy));
    if (overrun != ANY && read_data[STATUS_OVERRUN] !== overrun[0])
      fail($sformatf("STATUS.OVERRUN reads %b, expected %0d", read_data[STATUS_OVERRUN], overrun));
    if (tag_error != ANY && read_data[STATUS_TAG_ERROR] !== tag_error[0])
      fail($sformatf("STATUS.TAG_ERROR reads %b, expected %0d", read_data[STATUS_TAG_ERROR], tag_error));
  endtask

  task automatic check_block_count(input int count);
    check_reg(REG_BLOCK_COUNT, count & 32'hffff);
  endtask

  // coefficient memory as the bench expects it
  logic [63:0] coef_model [COEF_WORDS];
  logic [63:0] coef_other [COEF_WORDS];
  bit coef_known [COEF_WORDS];
  bit coef_either [COEF_WORDS];
  logic [31:0] coef_wdata_lo = '0;
  logic [8:0] coef_address = '0;

  task automatic coef_model_clear();
    for (int i = 0; i < COEF_WORDS; i++) begin
      coef_model[i] = '0;
      coef_other[i] = '0;
      coef_known[i] = 1'b0;
      coef_either[i] = 1'b0;
    end
  endtask

  task automatic set_coef_address(input int address);
    reg_write(REG_COEF_ADDR, address);
    coef_address = address;
  endtask

  task automatic check_coef_address();
    check_reg(REG_COEF_ADDR, {23'd0, coef_address});
  endtask

  task automatic set_coef_wdata_lo(input logic [31:0] value);
    reg_write(REG_COEF_WDATA_LO, value);
    coef_wdata_lo = value;
  endtask

  // write of COEF_WDATA_HI; want is OKAY, SLVERR or ANY
  task automatic coef_write_hi(input logic [31:0] value, input int want);
    axi_write(REG_COEF_WDATA_HI, value, 4'hf);
    coef_write_outcome(value, want);
  endtask

  task automatic coef_write_outcome(input logic [31:0] value, input int want);
    if (want != ANY && write_resp !== want[1:0])
      fail($sformatf("coefficient write to word %0d answered %b, expected %b", coef_address, write_resp, want[1:0]));
    if (write_resp === OKAY) begin
      coef_model[coef_address] = {value, coef_wdata_lo};
      coef_known[coef_address] = 1'b1;
      coef_either[coef_address] = 1'b0;
      coef_address = coef_address + 1;
    end
  endtask

  task automatic coef_read_word(input int want, output bit carried_out, output logic [63:0] word);
    int address;
    address = coef_address;
    axi_read(REG_COEF_RDATA_LO);
    if (want != ANY && read_resp !== want[1:0])
      fail($sformatf("coefficient read of word %0d answered %b, expected %b", address, read_resp, want[1:0]));
    carried_out = read_resp === OKAY;
    word[31:0] = read_data;
    if (carried_out)
      coef_address = coef_address + 1;
    axi_read(REG_COEF_RDATA_HI);
    word[63:32] = read_data;
  endtask

  task automatic coef_load(input logic [63:0] image [0:COEF_WORDS-1]);
    set_coef_address(0);
    for (int i = 0; i < COEF_WORDS; i++) begin
      set_coef_wdata_lo(image[i][31:0]);
      coef_write_hi(image[i][63:32], OKAY);
    end
    check_coef_address();
  endtask

  function automatic void coef_compare(input int address, input logic [63:0] word);
    if (coef_either[address]) begin
      if (word !== coef_model[address] && word !== coef_other[address])
        fail($sformatf("coefficient word %0d reads %016h, expected %016h or %016h", address, word,
                       coef_model[address], coef_other[address]));
      coef_model[address] = word;
      coef_either[address] = 1'b0;
    end else if (coef_known[address] && word !== coef_model[address])
      fail($sformatf("coefficient word %0d reads %016h, expected %016h", address, word, coef_model[address]));
  endfunction

  task automatic coef_readback();
    bit carried_out;
    logic [63:0] word;
    set_coef_address(0);
    for (int i = 0; i < COEF_WORDS; i++) begin
      coef_read_word(OKAY, carried_out, word);
      coef_compare(i, word);
    end
    check_coef_address();
  endtask

  task automatic plan_add(input int file, input int first, input int count);
    for (int i = 0; i < count; i++) begin
      plan_file[plan_len] = file;
      plan_block[plan_len] = first + i;
      plan_len = plan_len + 1;
    end
  endtask

  task automatic source_go(input int stream, input int first, input int last, input int mode, input int burst,
                           input int base, input int plan, input int start);
    source_stream = stream;
    source_next = first;
    source_end = last;
    source_burst = burst;
    source_base = base;
    source_plan = plan;
    source_start = start;
    source_acc = burst > 0 ? 0 : 125 - 16;
    pace_wait = -1;
    pace_from = -1;
    source_mode = mode;
  endtask

  task automatic source_stop();
    source_mode = SOURCE_OFF;
    source_prefix.delete();
  endtask

  task automatic enable(input bit on);
    reg_write(REG_CTRL, {31'd0, on});
    wait_core(16);
  endtask

  // core reset: joint puts edge 0 on an axi_clk edge as well
  int core_edge0 = 0;
  int core_axi_edge0 = 0;

  task automatic set_core_reset(input bit level, input bit joint);
    if (joint)
      wait_joint();
    else
      axi_step();
    core_rst_n = level;
    core_edge0 = cycle + 1;
    core_axi_edge0 = axi_edge + 1;
  endtask

  task automatic core_reset_pulse(input int axi_cycles);
    set_core_reset(1'b0, 1'b1);
    wait_axi_edge(core_axi_edge0 + axi_cycles);
    set_core_reset(1'b1, 1'b1);
    wait_axi_edge(core_axi_edge0 + 3);
  endtask

  task automatic start_up();
    quiet_inputs = test_name == "workload";
    wait_core(10);
    wait_joint();
    core_rst_n = 1'b1;
    axi_rst_n = 1'b1;
    wait_axi_edge(axi_edge + 4);
    coef_model_clear();
  endtask

  task automatic load_vectors();
    check_file("tests/cases/stream.hex", STREAM_WORDS);
    check_file("tests/cases/coef.hex", COEF_WORDS);
    check_file("tests/cases/coef_alt.hex", COEF_WORDS);
    check_file("tests/cases/expect_s0.hex", 8 * BLOCK);
    check_file("tests/cases/expect_s300.hex", 6 * BLOCK);
    check_file("tests/cases/expect_s600.hex", 5 * BLOCK);
    check_file("tests/cases/expect_s900.hex", 3 * BLOCK);
    check_file("tests/cases/fullscale_stream.hex", FULLSCALE_WORDS);
    check_file("tests/cases/fullscale_expect_s0.hex", 2 * BLOCK);
    check_file("tests/cases/expect_tags.hex", 16 * BLOCK);
    check_file("tests/cases/expect_s540.hex", 5 * BLOCK);
    $readmemh("tests/cases/stream.hex", stream_words);
    $readmemh("tests/cases/coef.hex", coef_image);
    $readmemh("tests/cases/coef_alt.hex", coef_alt_image);
    $readmemh("tests/cases/expect_s0.hex", expect_s0);
    $readmemh("tests/cases/expect_s300.hex", expect_s300);
    $readmemh("tests/cases/expect_s600.hex", expect_s600);
    $readmemh("tests/cases/expect_s900.hex", expect_s900);
    $readmemh("tests/cases/fullscale_stream.hex", fullscale_words);
    $readmemh("tests/cases/fullscale_expect_s0.hex", expect_fullscale);
    $readmemh("tests/cases/expect_tags.hex", expect_tags);
    $readmemh("tests/cases/expect_s540.hex", expect_s540);
  endtask

  // a vector file that is missing or short fails the run rather than comparing against zeros
  task automatic check_file(input string path, input int count);
    int handle;
    int values;
    string line;
    handle = $fopen(path, "r");
    if (handle == 0)
      fail($sformatf("cannot open %s", path));
    values = 0;
    while ($fgets(line, handle) != 0) begin
      if (line.len() >= 2 && line.substr(0, 1) == "//")
        continue;
      for (int i = 0; i < line.len(); i++)
        if (line.getc(i) > 8'h20) begin
          values++;
          break;
        end
    end
    $fclose(handle);
    if (values != count)
      fail($sformatf("%s holds %0d values, expected %0d", path, values, count));
  endtask

  // one block every 24,000 cycles with beam_ready high
  task automatic test_workload();
    int span;
    int longest;
    int swap;
    watchdog_cycles = 200000;
    coef_load(coef_image);
    enable(1'b1);
    plan_add(EXPECT_S0, 0, 6);
    source_go(STREAM_MAIN, 0, STREAM_WORDS, SOURCE_RATE, 0, 0, 0, cycle + 2);
    for (int k = 0; k < 6; k++) begin
      wait_block_sent(k, 30000);
      wait_cycle(source_done_cycle[k] + 1000);
      check_status(1, 0, 0);
      wait_blocks(k + 1, 30000);
      wait_core(100);
      check_status(cycle + 200 < source_done_cycle[k] + 24000 ? 0 : ANY, 0, 0);
      check_block_count(k + 1);
    end
    source_stop();
    longest = 0;
    for (int k = 0; k < 6; k++) begin
      swap = source_done_cycle[k] + 1;
      span = sink_end_cycle[k] - swap;
      $display("block %0d: swap at cycle %0d, last beat at cycle %0d, %0d cycles", k, swap, sink_end_cycle[k], span);
      if (span > BLOCK_CYCLES_MAX)
        fail($sformatf("block %0d took %0d cycles from its swap to its last beat, more than %0d", k, span,
                       BLOCK_CYCLES_MAX));
      if (k > 0 && span > longest)
        longest = span;
    end
    $display("FIGURE block_cycles %0d", longest);
  endtask

  // core reset alone, in mid-output and in mid-block
  task automatic test_core_reset();
    int swap;
    watchdog_cycles = 140000;
    coef_load(coef_image);
    enable(1'b1);
    plan_add(EXPECT_S0, 0, 2);
    source_go(STREAM_MAIN, 0, STREAM_WORDS, SOURCE_RATE, BLOCK, 0, 0, cycle + 2);
    while (!(sink_block == 0 && sink_beat >= 1000))
      core_step();

    // mid-output, edge 0 on an axi edge
    set_core_reset(1'b0, 1'b1);
    axi_read_at(core_axi_edge0 + 3 - register_read_latency, REG_STATUS);
    if (read_data[STATUS_CORE_RESET] !== 1'b0)
      fail("STATUS.CORE_RESET set before edge 3 of the core reset");
    wait_axi_edge(core_axi_edge0 + 4);
    check_status(ANY, 0, 0);
    check_reg(REG_CTRL, 1);
    check_block_count(0);
    set_coef_address(9'h0ab);
    check_coef_address();
    wait_axi_edge(core_axi_edge0 + 20);

    // the word at edge 2 of release has tag 0 and must be ignored
    set_core_reset(1'b1, 1'b1);
    source_stop();
    source_prefix.push_back(stream_words[599 * 16]);
    plan_add(EXPECT_S600, 0, 1);
    source_go(STREAM_MAIN, 600 * 16, STREAM_WORDS, SOURCE_RATE, BLOCK, 600 * 16, plan_len - 1, core_edge0 + 2);
    axi_read_at(core_axi_edge0 + 3 - register_read_latency, REG_STATUS);
    if (read_data[STATUS_CORE_RESET] !== 1'b1)
      fail("STATUS.CORE_RESET clear before edge 3 of the core release");
    wait_block_sent(plan_len - 1, 5000);
    swap = source_done_cycle[plan_len - 1] + 1;
    if (swap != core_edge0 + 3 + BLOCK)
      fail("element words not taken at the expected edges");
    wait_cycle(swap + 2000);
    check_status(1, 0, 0);
    wait_cycle(swap + 3000);

    // mid-block, edge 0 between axi edges
    set_core_reset(1'b0, 1'b0);
    axi_read_at(core_axi_edge0 + 4 - register_read_latency, REG_STATUS);
    if (read_data[STATUS_CORE_RESET] !== 1'b1)
      fail("STATUS.CORE_RESET clear at edge 3 of the core reset");
    wait_axi_edge(core_axi_edge0 + 12);

    // the word of sample 299 element 15 at edge 2, sample 300 element 0 at edge 3
    set_core_reset(1'b1, 1'b0);
    source_stop();
    source_prefix.push_back(stream_words[299 * 16 + 15]);
    plan_add(EXPECT_S300, 0, 1);
    source_go(STREAM_MAIN, 300 * 16, STREAM_WORDS, SOURCE_RATE, BLOCK, 300 * 16, plan_len - 1, core_edge0 + 2);
    axi_read_at(core_axi_edge0 + 4 - register_read_latency, REG_STATUS);
    if (read_data[STATUS_CORE_RESET] !== 1'b0)
      fail("STATUS.CORE_RESET set at edge 3 of the core release");
    check_block_count(0);
    wait_blocks(sink_done + 1, 40000);
    wait_core(100);
    check_status(0, 0, 0);
    check_block_count(1);
    source_stop();

    // a third reset clears BLOCK_COUNT
    core_reset_pulse(8);
    check_block_count(0);
    check_status(0, 0, 0);
    test_mode_resets();
  endtask

  // in test_mode each domain is in reset exactly while its port is low
  task automatic test_mode_resets();
    bit carried_out;
    logic [63:0] word;
    int release_edge;

    test_mode = 1'b1;
    wait_core(8);

    // core reset in mid-output
    plan_add(EXPECT_S0, 0, 1);
    source_go(STREAM_MAIN, 0, BLOCK, SOURCE_FULL, 0, 0, plan_len - 1, cycle + 2);
    while (!(sink_block == plan_len - 1 && sink_beat >= 500))
      core_step();
    set_core_reset(1'b0, 1'b1);
    axi_read_at(core_axi_edge0, REG_STATUS);
    if (read_data[STATUS_CORE_RESET] !== 1'b1)
      fail("STATUS.CORE_RESET clear at edge 1 of a core reset in test_mode");
    set_coef_address(480);
    set_coef_wdata_lo(32'h4800_0000);
    coef_write_hi(32'h4811_0000, SLVERR);
    check_block_count(0);
    wait_axi_edge(core_axi_edge0 + 8);

    // a coefficient write completing at edge 0 of release is carried out
    set_core_reset(1'b1, 1'b1);
    axi_write_at(core_axi_edge0, REG_COEF_WDATA_HI, 32'h4822_0000);
    coef_write_outcome(32'h4822_0000, OKAY);
    check_status(0, 0, 0);
    check_coef_address();

    // axi reset, first handshake at edge 1 of release
    wait_joint();
    axi_rst_n = 1'b0;
    release_edge = axi_edge + 1;
    wait_axi_edge(release_edge + 6);
    wait_joint();
    axi_rst_n = 1'b1;
    release_edge = axi_edge + 1;
    axi_write_at(release_edge + 1, REG_COEF_ADDR, 32'd480);
    coef_address = 480;
    coef_wdata_lo = 0;
    check_reg(REG_CTRL, 0);
    coef_read_word(OKAY, carried_out, word);
    coef_compare(480, word);

    // back to functional mode once every synchronizer holds its port level
    wait_core(16);
    test_mode = 1'b0;
    wait_core(16);
    check_status(0, 0, 0);
  endtask

  // axi reset alone while a block is in the engine
  task automatic test_axi_reset();
    bit carried_out;
    logic [63:0] word;
    int swap;
    int release_edge;
    watchdog_cycles = 90000;
    coef_load(coef_image);

    // registers away from their reset values
    set_coef_address(500);
    set_coef_wdata_lo(32'h1234_5678);
    coef_write_hi(32'h9abc_def0, OKAY);
    set_coef_address(500);
    coef_read_word(OKAY, carried_out, word);
    coef_compare(500, word);
    set_coef_address(9'h155);
    enable(1'b1);

    // a tag error first, then the stream from sample 0
    plan_add(EXPECT_S0, 0, 1);
    source_prefix.push_back(stream_words[0]);
    source_prefix.push_back(stream_words[2]);
    source_go(STREAM_MAIN, 0, STREAM_WORDS, SOURCE_RATE, BLOCK, 0, 0, cycle + 2);
    wait_block_sent(0, 5000);
    swap = source_done_cycle[0] + 1;
    wait_cycle(swap + 1000);
    check_status(1, 0, 1);
    wait_cycle(swap + 3000);

    // write and read responses held by bready and rready are lost in the reset
    axi_setup(1'b1, 1'b1, REG_CTRL, 32'h1, 4'hf, REG_ID);
    request_ready_hold = 1000000;
    request_address_only = 1'b1;
    axi_start();
    axi_wait();
    axi_step();
    axi_step();
    wait_joint();
    if (s_axi_bvalid !== 1'b1 || s_axi_rvalid !== 1'b1)
      fail("write and read responses not both outstanding before the AXI reset");
    axi_rst_n = 1'b0;
    release_edge = axi_edge + 1;
    source_mode = SOURCE_FULL;
    wait_axi_edge(release_edge + 4);
    s_axi_rready = 1'b1;
    s_axi_bready = 1'b1;
    wait_cycle(swap + 6000);
    source_stop();

    // first handshake at edge 4 of release
    wait_joint();
    axi_rst_n = 1'b1;
    release_edge = axi_edge + 1;
    axi_write_at(release_edge + 4, REG_CTRL, 32'h1);
    check_reg(REG_ID, ID_VALUE);
    check_reg(REG_CTRL, 1);
    check_status(1, 0, 0);
    check_block_count(0);
    check_reg(REG_COEF_ADDR, 0);
    check_reg(REG_COEF_WDATA_LO, 0);
    check_reg(REG_COEF_WDATA_HI, 0);
    check_reg(REG_COEF_RDATA_HI, 0);
    axi_read(REG_CONFIG);
    coef_address = 0;
    coef_wdata_lo = 0;
    wait_core(16);

    // restart at sample 600
    plan_add(EXPECT_S600, 0, 1);
    source_go(STREAM_MAIN, 600 * 16, 792 * 16, SOURCE_PACED, 0, 600 * 16, 1, cycle + 2);
    wait_blocks(2, 60000);
    wait_core(100);
    check_status(0, 0, 0);
    check_block_count(2);
  endtask

  // coefficient access against a busy engine and around core resets
  task automatic test_coef();
    bit carried_out;
    logic [63:0] word;
    logic [31:0] rdata_hi;
    int target;
    watchdog_cycles = 140000;
    coef_load(coef_alt_image);
    coef_readback();
    coef_load(coef_image);
    coef_readback();
    set_coef_address(5);
    coef_read_word(OKAY, carried_out, word);
    rdata_hi = word[63:32];

    // while a block is in the engine
    enable(1'b1);
    source_go(STREAM_MAIN, 0, BLOCK, SOURCE_FULL, 0, 0, 0, cycle + 2);
    wait_block_sent(0, 5000);
    wait_cycle(source_done_cycle[0] + 100);
    check_status(1, 0, 0);
    set_coef_address(7);
    set_coef_wdata_lo(32'hdead_beef);
    coef_write_hi(32'h0bad_f00d, SLVERR);
    check_coef_address();
    coef_read_word(SLVERR, carried_out, word);
    if (word[63:32] !== rdata_hi)
      fail("COEF_RDATA_HI changed by a refused read");
    check_coef_address();

    // while core_rst_n is held
    set_core_reset(1'b0, 1'b1);
    wait_axi_edge(core_axi_edge0 + 3);
    set_coef_address(8);
    set_coef_wdata_lo(32'h0123_4567);
    coef_write_hi(32'h89ab_cdef, SLVERR);
    check_coef_address();
    coef_read_word(SLVERR, carried_out, word);
    check_coef_address();
    reg_write(REG_CTRL, 0);
    set_core_reset(1'b1, 1'b1);
    wait_axi_edge(core_axi_edge0 + 3);
    coef_readback();

    // a write whose request completes in the axi cycle in which core_rst_n falls, in both halves of that cycle
    for (int phase = 0; phase < 2; phase++) begin
      set_coef_address(450 + phase);
      set_coef_wdata_lo(32'h4500_0000 + phase);
      coef_other[450 + phase] = coef_model[450 + phase];
      axi_step();
      target = axi_edge + 1;
      axi_setup(1'b1, 1'b0, REG_COEF_WDATA_HI, 32'h4511_0000 + phase, 4'hf, 12'h0);
      axi_start();
      if (phase == 0)
        core_rst_n = 1'b0;
      core_step();
      if (phase == 1)
        core_rst_n = 1'b0;
      axi_wait();
      if (write_request_edge != target || write_core_reset)
        fail("coefficient write not taken in the cycle of the reset");
      if (write_resp === OKAY)
        coef_write_outcome(32'h4511_0000 + phase, OKAY);
      else begin
        coef_other[450 + phase] = {32'h4511_0000 + phase, 32'h4500_0000 + phase};
        coef_either[450 + phase] = 1'b1;
      end
      $display("write in the falling cycle, half %0d: %s", phase, write_resp === OKAY ? "OKAY" : "SLVERR");
      wait_core(20);
      check_coef_address();
      set_core_reset(1'b1, 1'b1);
      wait_axi_edge(core_axi_edge0 + 3);
    end
    coef_readback();

    // a read in the falling cycle
    set_coef_address(451);
    axi_step();
    target = axi_edge + 1;
    axi_setup(1'b0, 1'b1, 12'h0, 32'h0, 4'h0, REG_COEF_RDATA_LO);
    axi_start();
    core_step();
    core_rst_n = 1'b0;
    axi_wait();
    if (read_request_edge != target || read_core_reset)
      fail("coefficient read not taken in the cycle of the reset");
    if (read_resp === OKAY) begin
      if (read_data !== coef_model[451][31:0])
        fail("coefficient read in the falling cycle returned the wrong word");
      coef_address = coef_address + 1;
    end
    $display("read in the falling cycle: %s", read_resp === OKAY ? "OKAY" : "SLVERR");
    wait_core(20);
    check_coef_address();
    set_core_reset(1'b1, 1'b1);
    wait_axi_edge(core_axi_edge0 + 3);

    // edge 2 of release is refused, edge 3 is carried out
    set_core_reset(1'b0, 1'b1);
    set_coef_address(470);
    set_coef_wdata_lo(32'h4700_0000);
    wait_axi_edge(core_axi_edge0 + 8);
    set_core_reset(1'b1, 1'b1);
    axi_write_at(core_axi_edge0 + 2, REG_COEF_WDATA_HI, 32'h4722_0000);
    coef_write_outcome(32'h4722_0000, SLVERR);
    check_coef_address();
    set_core_reset(1'b0, 1'b1);
    wait_axi_edge(core_axi_edge0 + 8);
    set_core_reset(1'b1, 1'b1);
    axi_write_at(core_axi_edge0 + 3, REG_COEF_WDATA_HI, 32'h4733_0000);
    coef_write_outcome(32'h4733_0000, OKAY);
    check_coef_address();
    set_coef_address(470);
    set_core_reset(1'b0, 1'b1);
    wait_axi_edge(core_axi_edge0 + 8);
    set_core_reset(1'b1, 1'b1);
    axi_read_at(core_axi_edge0 + 3, REG_COEF_RDATA_LO);
    if (read_resp !== OKAY || read_data !== coef_model[470][31:0])
      fail($sformatf("coefficient read at edge 3 of release answered %b with %08h", read_resp, read_data));
    coef_address = coef_address + 1;
    check_reg(REG_COEF_RDATA_HI, coef_model[470][63:32]);
    check_coef_address();
    coef_readback();
  endtask

  // one coefficient write swept around a starting swap
  task automatic coef_swap_point(input int offset, input bit keep, output bit okay);
    int target;
    int take_last;
    logic [31:0] low, high;
    bit carried_out;
    logic [63:0] word;
    string outcome;
    low = 32'h5000_0000 + offset + 16;
    high = 32'h5100_0000 + offset + 16 + (keep ? 32'h100 : 0);
    set_coef_address(500);
    set_coef_wdata_lo(low);
    target = axi_edge + (BLOCK + 64) / 2;
    take_last = 2 * target - 1 - offset - 1;
    if (keep)
      plan_add(EXPECT_S0, 0, 1);
    source_go(STREAM_MAIN, 0, BLOCK, SOURCE_FULL, 0, 0, plan_len - (keep ? 1 : 0), take_last - BLOCK + 1);
    axi_write_at(target, REG_COEF_WDATA_HI, high);
    if (source_done_cycle[plan_len - (keep ? 1 : 0)] != take_last)
      fail("last word of the block not taken at the planned edge");
    source_done_cycle[plan_len - (keep ? 1 : 0)] = -1;
    okay = write_resp === OKAY;
    outcome = okay ? "OKAY" : "SLVERR";
    $display("coefficient write %0d core cycles from the swap: %s", offset, outcome);
    if (offset <= -4 && !okay)
      fail($sformatf("coefficient write %0d cycles before the swap refused", -offset));
    if (offset >= 1 && okay)
      fail($sformatf("coefficient write %0d cycles after the swap carried out", offset));
    coef_write_outcome(high, ANY);
    check_coef_address();
    if (keep)
      wait_blocks(sink_done + 1, 40000);
    else
      core_reset_pulse(8);
    set_coef_address(500);
    coef_read_word(OKAY, carried_out, word);
    coef_compare(500, word);
  endtask

  task automatic test_coef_swap();
    bit okay;
    int latest;
    watchdog_cycles = 90000;
    coef_load(coef_image);
    enable(1'b1);
    latest = -4;
    for (int offset = -4; offset <= 4; offset++) begin
      coef_swap_point(offset, 1'b0, okay);
      if (okay)
        latest = offset;
    end
    coef_swap_point(latest, 1'b1, okay);
    wait_core(100);
    check_status(0, 0, 0);
    check_block_count(1);
  endtask

  function automatic string pick(input bit first, input string when_set, input string when_clear);
    return first ? when_set : when_clear;
  endfunction

  // coefficient access around a starting swap
  int swap_reference_span = -1;
  int waiting_reference_span = -1;

  task automatic coef_at_swap_point(input int offset, input int access, input int word);
    int target;
    int take_last;
    int first_plan;
    int span;
    bit carried_out;
    logic [63:0] value;
    string label;

    label = $sformatf("%s %0d cycles from the last word of the block", pick(access == SWAP_ACCESS_WRITE, "write", "read"),
                      offset);
    if (access == SWAP_ACCESS_NONE)
      label = "no access";
    set_coef_address(word);
    if (access == SWAP_ACCESS_WRITE)
      set_coef_wdata_lo(coef_image[word][31:0]);

    // the request completes at core edge 2 * target - 1
    target = axi_edge + (BLOCK + 64) / 2;
    take_last = 2 * target - 1 - offset;
    first_plan = plan_len;
    plan_add(EXPECT_S0, 0, 2);
    source_go(STREAM_MAIN, 0, 2 * BLOCK, SOURCE_FULL, 0, 0, first_plan, take_last - BLOCK + 1);

    if (access == SWAP_ACCESS_READ) begin
      axi_read_at(target, REG_COEF_RDATA_LO);
      if (read_resp !== (offset < 0 ? OKAY : SLVERR))
        fail($sformatf("coefficient %s answered %b", label, read_resp));
      if (read_resp === OKAY) begin
        if (read_data !== coef_model[word][31:0])
          fail($sformatf("coefficient %s returned %08h, expected %08h", label, read_data, coef_model[word][31:0]));
        coef_address = coef_address + 1;
      end
      $display("coefficient %s: %s", label, pick(read_resp === OKAY, "OKAY", "SLVERR"));
    end

    // write back the word from coef.hex, so the expected beats still hold
    if (access == SWAP_ACCESS_WRITE) begin
      axi_write_at(target, REG_COEF_WDATA_HI, coef_image[word][63:32]);
      coef_write_outcome(coef_image[word][63:32], offset < 0 ? OKAY : SLVERR);
      $display("coefficient %s: %s", label, pick(write_resp === OKAY, "OKAY", "SLVERR"));
    end

    // block 1 complete and waiting behind block 0
    wait_block_sent(first_plan + 1, 8000);
    if (source_done_cycle[first_plan] != take_last)
      fail("last word of block 0 not taken at the planned edge");
    wait_core(20);
    axi_read(REG_STATUS);
    if (read_data[STATUS_OVERRUN] !== 1'b0)
      fail($sformatf("OVERRUN set by the words of block 1 after a coefficient %s", label));
    check_status(1, 0, 0);

    wait_blocks(sink_done + 2, 60000);

    // a carried-out access delays the engine's start, and so every beat, by 5 + offset cycles
    span = sink_end_cycle[first_plan] - take_last;
    $display("%s: last beat of block 0 %0d cycles after its last word", label, span);
    if (access == SWAP_ACCESS_NONE)
      swap_reference_span = span;
    else if (span != swap_reference_span + (offset < 0 ? 5 + offset : 0))
      fail($sformatf("last beat of block 0 came %0d cycles after its last word with a coefficient %s, %0d without",
                     span, label, swap_reference_span));
    wait_core(100);
    check_status(0, 0, 0);
    check_coef_address();
    set_coef_address(word);
    coef_read_word(OKAY, carried_out, value);
    coef_compare(word, value);

    // restart with zero overlap
    enable(1'b0);
    enable(1'b1);
  endtask

  // coefficient read as the engine finishes
  task automatic coef_at_swap_waiting(input bit access);
    int target;
    int last_beat;
    int first_plan;
    int limit;
    int span;
    bit carried_out;
    logic [63:0] value;
    string label;

    label = pick(access, "read one cycle before the last beat", "no access");
    set_coef_address(340);
    first_plan = plan_len;
    plan_add(EXPECT_S0, 0, 3);
    ready_hold_block = first_plan;
    ready_hold_until = 32'h7fff_ffff;
    ready_hold = 1'b1;
    source_go(STREAM_MAIN, 0, 2 * BLOCK, SOURCE_FULL, 0, 0, first_plan, cycle + 2);
    limit = cycle + 40000;
    while (!(sink_block == first_plan && sink_beat == BLOCK - 1)) begin
      if (cycle > limit)
        fail("last beat of block 0 not reached");
      core_step();
    end
    wait_core(20);
    check_status(1, 0, 0);

    // request, last beat and block 2 on consecutive edges
    target = axi_edge + 8;
    last_beat = 2 * target;
    ready_hold_until = last_beat;
    source_go(STREAM_MAIN, 2 * BLOCK, 3 * BLOCK, SOURCE_FULL, 0, 0, first_plan, last_beat + 1);
    if (access) begin
      axi_read_at(target, REG_COEF_RDATA_LO);
      if (read_resp !== OKAY || read_data !== coef_model[340][31:0])
        fail($sformatf("coefficient %s answered %b with %08h, expected OKAY with %08h", label, read_resp, read_data,
                       coef_model[340][31:0]));
      coef_address = coef_address + 1;
      $display("coefficient %s: OKAY", label);
    end

    wait_block_sent(first_plan + 2, 8000);
    if (sink_end_cycle[first_plan] != last_beat)
      fail($sformatf("last beat of block 0 taken at cycle %0d, not %0d", sink_end_cycle[first_plan], last_beat));
    wait_core(20);
    axi_read(REG_STATUS);
    if (read_data[STATUS_OVERRUN] !== 1'b0)
      fail($sformatf("OVERRUN set by words after the last beat of a block, with %s", label));
    check_status(1, 0, 0);

    wait_blocks(sink_done + 2, 60000);
    ready_hold = 1'b0;
    ready_hold_until = 32'h7fff_ffff;

    // the read holds the start of block 1 for four cycles
    span = sink_end_cycle[first_plan + 1] - last_beat;
    $display("%s: last beat of block 1 %0d cycles after that of block 0", label, span);
    if (!access)
      waiting_reference_span = span;
    else if (span != waiting_reference_span + 4)
      fail($sformatf("last beat of block 1 came %0d cycles after that of block 0 with a coefficient %s, %0d without",
                     span, label, waiting_reference_span));
    wait_core(100);
    check_status(0, 0, 0);
    check_coef_address();
    set_coef_address(340);
    coef_read_word(OKAY, carried_out, value);
    coef_compare(340, value);
    enable(1'b0);
    enable(1'b1);
  endtask

  task automatic test_coef_at_swap();
    watchdog_cycles = cycle + 700000;
    coef_load(coef_image);
    enable(1'b1);
    coef_at_swap_point(0, SWAP_ACCESS_NONE, 0);
    coef_at_swap_point(-2, SWAP_ACCESS_READ, 318);
    coef_at_swap_point(-2, SWAP_ACCESS_WRITE, 330);
    for (int offset = -4; offset <= 2; offset++)
      if (offset != -2)
        coef_at_swap_point(offset, SWAP_ACCESS_READ, 320 + offset);
    coef_at_swap_waiting(1'b0);
    coef_at_swap_waiting(1'b1);
    wait_core(100);
    check_status(0, 0, 0);
    check_block_count(sink_done);
  endtask

  // block 1 waiting behind a held block 0
  task automatic block_waiting();
    plan_add(EXPECT_S0, 0, 1);
    ready_mode = READY_LOW;
    source_go(STREAM_MAIN, 0, 2 * BLOCK, SOURCE_FULL, 0, 0, plan_len - 1, cycle + 2);
    wait_source_idle(8000);
    wait_core(20);
    check_status(1, 0, 0);
  endtask

  // ten-cycle core reset from edge0
  task automatic core_reset_at(input int edge0);
    wait_cycle(edge0 - 1);
    core_rst_n = 1'b0;
    core_edge0 = edge0;
    core_axi_edge0 = axi_edge + 1;
    wait_cycle(edge0 + 9);
    core_rst_n = 1'b1;
    core_edge0 = edge0 + 10;
    core_axi_edge0 = axi_edge + 1;
    ready_mode = READY_HIGH;
    wait_core(16);
  endtask

  // event word near edge 0 of a core reset
  task automatic status_at_reset_point(input int kind, input int offset, input bit joint);
    int edge0;
    bit taken;
    string label;

    label = $sformatf("%s at edge %0d of a core reset, edge 0 %s", pick(kind == EVENT_OVERRUN, "overrun", "tag error"),
                      offset, pick(joint, "on an axi edge", "between axi edges"));
    check_status(0, 0, 0);
    if (kind == EVENT_OVERRUN)
      block_waiting();

    // axi edges are the odd core edges
    edge0 = cycle + 40;
    if (edge0 % 2 != joint)
      edge0 = edge0 + 1;
    if (kind == EVENT_TAG_ERROR) begin
      source_corrupt = 20;
      source_corrupt_tag = 4'd9;
      source_go(STREAM_MAIN, 0, 21, SOURCE_FULL, 0, 0, 40, edge0 + offset - 20);
    end else
      source_go(STREAM_MAIN, 2 * BLOCK, 2 * BLOCK + 1, SOURCE_FULL, 0, 0, 40, edge0 + offset);
    core_reset_at(edge0);
    source_stop();
    source_corrupt = -1;

    taken = offset <= 1;
    axi_read(REG_STATUS);
    if (kind == EVENT_TAG_ERROR && read_data[STATUS_TAG_ERROR] !== taken)
      fail($sformatf("TAG_ERROR reads %b after the %s", read_data[STATUS_TAG_ERROR], label));
    if (kind == EVENT_OVERRUN && read_data[STATUS_OVERRUN] !== taken)
      fail($sformatf("OVERRUN reads %b after the %s", read_data[STATUS_OVERRUN], label));
    check_status(0, kind == EVENT_OVERRUN && taken, kind == EVENT_TAG_ERROR && taken);
    reg_write(REG_STATUS, 32'h6);
    $display("%s: STATUS bit %0d", label, taken);
  endtask

  // core reset after one cleared event
  task automatic status_at_reset_quiet(input int kind, input bit joint);
    string label;

    label = $sformatf("core reset %s after one %s that was cleared", pick(joint, "on an axi edge", "between axi edges"),
                      pick(kind == EVENT_OVERRUN, "overrun", "tag error"));
    check_status(0, 0, 0);
    if (kind == EVENT_TAG_ERROR) begin
      source_corrupt = 20;
      source_corrupt_tag = 4'd9;
      source_go(STREAM_MAIN, 0, 21, SOURCE_FULL, 0, 0, 40, cycle + 2);
      wait_source_idle(100);
      source_corrupt = -1;
      wait_core(20);
      check_status(0, 0, 1);
      reg_write(REG_STATUS, 32'h4);
      check_status(0, 0, 0);
    end else begin
      block_waiting();
      source_go(STREAM_MAIN, 2 * BLOCK, 2 * BLOCK + 1, SOURCE_FULL, 0, 0, 40, cycle + 2);
      wait_source_idle(100);
      wait_core(20);
      check_status(1, 1, 0);
      reg_write(REG_STATUS, 32'h2);
      check_status(1, 0, 0);
    end
    source_stop();
    wait_core(200);
    core_reset_at(cycle + 2 + ((cycle + 2) % 2 != joint));

    axi_read(REG_STATUS);
    if (read_data[STATUS_OVERRUN] !== 1'b0 || read_data[STATUS_TAG_ERROR] !== 1'b0)
      fail($sformatf("STATUS reads %08h after a %s", read_data, label));
    check_status(0, 0, 0);
  endtask

  task automatic test_status_at_core_reset();
    watchdog_cycles = cycle + 150000;
    coef_load(coef_image);
    enable(1'b1);
    for (int joint = 0; joint < 2; joint++)
      for (int offset = -2; offset <= 2; offset++) begin
        status_at_reset_point(EVENT_TAG_ERROR, offset, joint);
        status_at_reset_point(EVENT_OVERRUN, offset, joint);
      end
    for (int joint = 0; joint < 2; joint++) begin
      status_at_reset_quiet(EVENT_TAG_ERROR, joint);
      status_at_reset_quiet(EVENT_OVERRUN, joint);
    end
    check_block_count(0);
  endtask

  // core reset released at every element position of the sample before a start at 1000 + 24t
  task automatic test_reset_phase();
    int start_word;
    int first;
    watchdog_cycles = 450000;
    coef_load(coef_image);
    enable(1'b1);
    for (int t = 0; t < 16; t++) begin
      set_core_reset(1'b0, t[0]);
      wait_axi_edge(core_axi_edge0 + 6);
      set_core_reset(1'b1, t[0]);

      // words at edges 1 and 2 of release are ignored, the one at edge 3 is element t of the sample before
      start_word = (1000 + 24 * t) * 16;
      first = start_word - (16 - t) % 16;
      plan_add(EXPECT_TAGS, t, 1);
      source_go(STREAM_MAIN, first - 2, start_word + BLOCK, SOURCE_FULL, 0, start_word, plan_len - 1,
                core_edge0 + 1);
      wait_blocks(sink_done + 1, 30000);
      if (source_done_cycle[plan_len - 1] != core_edge0 + 3 + (start_word - first) + BLOCK - 1)
        fail("element words not taken at the expected edges");
    end
    wait_core(100);
    check_status(0, 0, 0);
    check_block_count(1);
  endtask

  // random beam_ready, last beat held
  task automatic test_backpressure();
    int seed;
    watchdog_cycles = 90000;
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    coef_load(coef_image);
    enable(1'b1);
    plan_add(EXPECT_S0, 0, 2);
    ready_mode = READY_RANDOM;
    ready_hold_block = 1;
    ready_hold = 1'b1;
    source_go(STREAM_MAIN, 0, 2 * BLOCK, SOURCE_PACED, 0, 0, 0, cycle + 2);
    while (!(sink_block == 1 && sink_beat == BLOCK - 1)) begin
      if (cycle > 80000)
        fail("last beat of block 1 not reached");
      core_step();
    end
    wait_core(300);
    check_status(1, 0, 0);
    check_block_count(1);
    ready_hold = 1'b0;
    wait_blocks(2, 1000);
    wait_core(100);
    check_status(0, 0, 0);
    check_block_count(2);
  endtask

  // source faster than the engine
  task automatic test_overrun();
    watchdog_cycles = 100000;
    coef_load(coef_image);
    enable(1'b1);
    plan_add(EXPECT_S0, 0, 2);
    source_go(STREAM_MAIN, 0, 2 * BLOCK + 200, SOURCE_FULL, 0, 0, 0, cycle + 2);

    // block 1 starts in the cycle after the swap of block 0, which is no overrun
    wait_block_sent(0, 5000);
    wait_cycle(source_done_cycle[0] + 100);
    axi_read(REG_STATUS);
    if (read_data[STATUS_OVERRUN] !== 1'b0)
      fail("OVERRUN set by the word in the cycle after the last word of a block, with the engine idle");
    wait_source_idle(10000);
    wait_core(20);
    check_status(1, 1, 0);
    reg_write(REG_STATUS, 32'h0);
    check_status(1, 1, 0);
    reg_write(REG_STATUS, 32'h4);
    check_status(1, 1, 0);
    reg_write(REG_STATUS, 32'h2);
    check_status(1, 0, 0);

    // events during the clear set the bit again
    source_go(STREAM_MAIN, 2 * BLOCK + 200, 2 * BLOCK + 400, SOURCE_FULL, 0, 0, 40, cycle + 2);
    wait_core(60);
    reg_write(REG_STATUS, 32'h2);
    wait_source_idle(1000);
    wait_core(20);
    axi_read(REG_STATUS);
    if (read_data[STATUS_OVERRUN] !== 1'b1)
      fail("OVERRUN not set again by words after its clear while a complete block waits");
    reg_write(REG_STATUS, 32'h2);
    check_status(1, 0, 0);
    if (sink_done != 0)
      fail("block 0 finished before the overrun checks");

    // the waiting block is taken, then the source restarts at sample 900
    plan_add(EXPECT_S900, 0, 1);
    while (sink_block < 1) begin
      if (cycle > 60000)
        fail("block 0 not finished");
      core_step();
    end
    wait_core(PACE_MARGIN);
    source_go(STREAM_MAIN, 900 * 16, 1092 * 16, SOURCE_PACED, 0, 900 * 16, 2, cycle + 2);
    wait_blocks(3, 60000);
    wait_core(100);
    check_status(0, 0, 0);
    check_block_count(3);
  endtask

  // a changed tag, then a lost word
  task automatic test_tag_error();
    watchdog_cycles = 70000;
    coef_load(coef_image);
    enable(1'b1);
    plan_add(EXPECT_S600, 0, 1);
    plan_add(EXPECT_S900, 0, 1);
    source_corrupt = 599 * 16 + 5;
    source_corrupt_tag = 4'd9;
    source_skip = 899 * 16 + 15;
    source_go(STREAM_MAIN, 590 * 16, 1092 * 16, SOURCE_PACED, 0, 600 * 16, 0, cycle + 2);
    while (source_next < 600 * 16 + 100)
      core_step();
    check_status(ANY, 0, 1);
    reg_write(REG_STATUS, 32'h4);
    check_status(ANY, 0, 0);
    while (source_next < 800 * 16)
      core_step();
    source_base = 900 * 16;
    source_plan = 1;
    while (source_next < 900 * 16 + 100)
      core_step();
    check_status(ANY, 0, 1);
    reg_write(REG_STATUS, 32'h4);
    check_status(ANY, 0, 0);
    wait_blocks(2, 60000);
    wait_core(100);
    check_status(0, 0, 0);
    check_block_count(2);
  endtask

  // clipped full-scale input
  task automatic test_fullscale();
    watchdog_cycles = 70000;
    coef_load(coef_image);
    enable(1'b1);
    plan_add(EXPECT_FULLSCALE, 0, 2);
    source_go(STREAM_FULLSCALE, 0, FULLSCALE_WORDS, SOURCE_PACED, 0, 0, 0, cycle + 2);
    wait_blocks(2, 60000);
    wait_core(100);
    check_status(0, 0, 0);
    check_block_count(2);
  endtask

  // CTRL.ENABLE cleared in mid-fill and with a block waiting
  task automatic test_enable();
    watchdog_cycles = 100000;
    coef_load(coef_image);
    source_go(STREAM_MAIN, 0, 200, SOURCE_FULL, 0, 0, 40, cycle + 2);
    wait_source_idle(1000);
    wait_core(20);
    check_status(0, 0, 0);
    enable(1'b1);
    plan_add(EXPECT_S0, 0, 1);
    source_go(STREAM_MAIN, 0, BLOCK + 1500, SOURCE_PACED, 0, 0, 0, cycle + 2);
    while (source_next < BLOCK + 1000)
      core_step();
    reg_write(REG_CTRL, 0);
    wait_source_idle(2000);
    wait_core(20);
    check_status(1, 0, 0);
    check_reg(REG_CTRL, 0);

    // set again while the engine is busy, then drop a waiting block
    enable(1'b1);
    source_go(STREAM_MAIN, 300 * 16, 300 * 16 + BLOCK, SOURCE_FULL, 0, 300 * 16, 40, cycle + 2);
    wait_source_idle(5000);
    wait_core(20);
    check_status(1, 0, 0);
    enable(1'b0);
    enable(1'b1);
    plan_add(EXPECT_S600, 0, 1);
    source_go(STREAM_MAIN, 600 * 16, 792 * 16, SOURCE_PACED, 0, 600 * 16, 1, cycle + 2);
    wait_blocks(2, 60000);
    wait_core(100);
    check_status(0, 0, 0);
    check_block_count(2);

    // a quiet block between echoes, which no range stage shifts
    enable(1'b0);
    enable(1'b1);
    plan_add(EXPECT_S540, 0, 1);
    source_go(STREAM_MAIN, 540 * 16, 732 * 16, SOURCE_PACED, 0, 540 * 16, plan_len - 1, cycle + 2);
    wait_blocks(3, 40000);
    wait_core(100);
    check_status(0, 0, 0);
    check_block_count(3);
  endtask

  // driven here rather than by the master, which keeps one request at a time
  task automatic offer_until_taken(input int limit);
    int last;
    last = axi_edge + limit;
    while (s_axi_awvalid || s_axi_wvalid || s_axi_arvalid) begin
      if (axi_edge > last)
        fail("AXI request not taken");
      axi_step();
      if (mon_aw_fire)
        s_axi_awvalid = 1'b0;
      if (mon_w_fire)
        s_axi_wvalid = 1'b0;
      if (mon_ar_fire)
        s_axi_arvalid = 1'b0;
    end
  endtask

  task automatic requests_behind_held_responses(input logic [31:0] config_value);
    int write_responses;
    int read_responses;
    int last;

    // a write and a read whose responses are held
    axi_step();
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    s_axi_awaddr = REG_COEF_WDATA_LO;
    s_axi_wdata = 32'h1357_9bdf;
    s_axi_wstrb = 4'hf;
    s_axi_araddr = REG_ID;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_arvalid = 1'b1;
    offer_until_taken(10);

    // the next write and read wait while the readies are low
    s_axi_wdata = 32'h2468_ace0;
    s_axi_araddr = REG_CONFIG;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_arvalid = 1'b1;
    repeat (6) begin
      axi_step();
      if (mon_aw_fire || mon_w_fire || mon_ar_fire)
        fail("request taken while the response before it was held");
    end
    if (!mon_bvalid || mon_bresp !== OKAY || !mon_rvalid || mon_rresp !== OKAY || mon_rdata !== ID_VALUE)
      fail("held responses of the first write and read are wrong");

    // both pairs complete once the responses are taken
    s_axi_bready = 1'b1;
    s_axi_rready = 1'b1;
    write_responses = 0;
    read_responses = 0;
    last = axi_edge + 20;
    while (write_responses < 2 || read_responses < 2) begin
      if (axi_edge > last)
        fail("requests behind held responses not answered");
      axi_step();
      if (mon_aw_fire)
        s_axi_awvalid = 1'b0;
      if (mon_w_fire)
        s_axi_wvalid = 1'b0;
      if (mon_ar_fire)
        s_axi_arvalid = 1'b0;
      if (mon_b_fire) begin
        write_responses++;
        if (mon_bresp !== OKAY)
          fail("write behind a held response answered SLVERR");
      end
      if (mon_r_fire) begin
        read_responses++;
        if (read_responses == 2 && (mon_rresp !== OKAY || mon_rdata !== config_value))
          fail($sformatf("read of CONFIG behind a held response returned %08h", mon_rdata));
      end
    end
    if (s_axi_awvalid || s_axi_wvalid || s_axi_arvalid)
      fail("second requests not taken");
    check_reg(REG_COEF_WDATA_LO, 32'h2468_ace0);
    coef_wdata_lo = 32'h2468_ace0;
  endtask

  // register map, strobes, channel order and colliding accesses
  task automatic test_registers();
    bit carried_out;
    logic [63:0] word;
    logic [31:0] value;
    logic [11:0] unmapped [5] = '{12'h028, 12'h02c, 12'h100, 12'h7fc, 12'hffc};
    watchdog_cycles = 20000;

    // reset values
    check_reg(REG_ID, ID_VALUE);
    check_reg(REG_CTRL, 0);
    check_status(0, 0, 0);
    check_block_count(0);
    check_reg(REG_COEF_ADDR, 0);
    check_reg(REG_COEF_WDATA_LO, 0);
    check_reg(REG_COEF_WDATA_HI, 0);
    check_reg(REG_COEF_RDATA_HI, 0);
    axi_read(REG_CONFIG);
    value = read_data;

    // low address bits are ignored
    check_reg(12'h003, ID_VALUE);
    check_reg(12'h026, value);

    // unmapped addresses
    foreach (unmapped[i]) begin
      axi_read(unmapped[i]);
      axi_write(unmapped[i], 32'hffff_ffff, 4'hf);
    end
    check_reg(REG_CTRL, 0);
    check_reg(REG_COEF_ADDR, 0);
    check_reg(REG_COEF_WDATA_LO, 0);
    check_reg(REG_COEF_WDATA_HI, 0);

    // read-only registers and fields
    reg_write(REG_ID, 32'h0);
    check_reg(REG_ID, ID_VALUE);
    reg_write(REG_CONFIG, 32'h0);
    check_reg(REG_CONFIG, value);
    reg_write(REG_BLOCK_COUNT, 32'hffff);
    check_block_count(0);
    reg_write(REG_COEF_RDATA_HI, 32'hffff_ffff);
    check_reg(REG_COEF_RDATA_HI, 0);
    reg_write(REG_STATUS, 32'hf);
    check_status(0, 0, 0);
    reg_write(REG_CTRL, 32'hffff_fffe);
    check_reg(REG_CTRL, 0);
    reg_write(REG_CTRL, 32'hffff_ffff);
    check_reg(REG_CTRL, 1);
    reg_write(REG_CTRL, 32'h0);
    check_reg(REG_CTRL, 0);
    reg_write(REG_COEF_ADDR, 32'hffff_ffff);
    check_reg(REG_COEF_ADDR, 32'h1ff);

    // byte strobes
    axi_write(REG_COEF_ADDR, 32'h0, 4'b0010);
    check_reg(REG_COEF_ADDR, 32'h0ff);
    axi_write(REG_COEF_ADDR, 32'h0, 4'b0001);
    check_reg(REG_COEF_ADDR, 32'h000);
    reg_write(REG_COEF_WDATA_LO, 32'haabb_ccdd);
    axi_write(REG_COEF_WDATA_LO, 32'h1122_3344, 4'b0101);
    check_reg(REG_COEF_WDATA_LO, 32'haa22_cc44);
    axi_write(REG_COEF_WDATA_LO, 32'h0, 4'b0000);
    check_reg(REG_COEF_WDATA_LO, 32'haa22_cc44);
    axi_write(REG_CTRL, 32'h1, 4'b1110);
    check_reg(REG_CTRL, 0);
    axi_write(REG_CTRL, 32'h1, 4'b0001);
    check_reg(REG_CTRL, 1);
    reg_write(REG_CTRL, 32'h0);

    // coefficient data path, strobes on COEF_WDATA_HI
    set_coef_address(10);
    set_coef_wdata_lo(32'h0123_4567);
    coef_write_hi(32'h89ab_cdef, OKAY);
    check_coef_address();
    set_coef_wdata_lo(32'h0);
    axi_write(REG_COEF_WDATA_HI, 32'h0000_0055, 4'b0001);
    coef_write_outcome(32'h89ab_cd55, OKAY);
    check_reg(REG_COEF_WDATA_HI, 32'h89ab_cd55);
    check_coef_address();
    set_coef_address(10);
    coef_read_word(OKAY, carried_out, word);
    coef_compare(10, word);
    coef_read_word(OKAY, carried_out, word);
    coef_compare(11, word);
    check_coef_address();

    // address wraps at 512
    set_coef_address(511);
    set_coef_wdata_lo(32'h5a5a_5a5a);
    coef_write_hi(32'ha5a5_a5a5, OKAY);
    set_coef_wdata_lo(32'h3c3c_3c3c);
    coef_write_hi(32'hc3c3_c3c3, OKAY);
    check_coef_address();
    set_coef_address(511);
    coef_read_word(OKAY, carried_out, word);
    coef_compare(511, word);
    coef_read_word(OKAY, carried_out, word);
    coef_compare(0, word);

    // a write of COEF_RDATA_LO reaches no memory
    set_coef_address(0);
    reg_write(REG_COEF_RDATA_LO, 32'hffff_ffff);
    check_coef_address();
    coef_read_word(OKAY, carried_out, word);
    coef_compare(0, word);

    // write and read of one register in one cycle return the old value
    axi_setup(1'b1, 1'b1, REG_CTRL, 32'h1, 4'hf, REG_CTRL);
    axi_start();
    axi_wait();
    if (write_request_edge != read_request_edge || read_data !== 32'h0)
      fail($sformatf("CTRL read in the cycle of its write returned %08h", read_data));
    check_reg(REG_CTRL, 1);
    reg_write(REG_CTRL, 32'h0);
    set_coef_address(9'h033);
    axi_setup(1'b1, 1'b1, REG_COEF_ADDR, 32'h44, 4'hf, REG_COEF_ADDR);
    axi_start();
    axi_wait();
    if (write_request_edge != read_request_edge || read_data !== 32'h33)
      fail($sformatf("COEF_ADDR read in the cycle of its write returned %08h", read_data));
    coef_address = 9'h044;
    check_coef_address();

    // coefficient write and read in one cycle: the read uses the incremented address
    set_coef_address(20);
    set_coef_wdata_lo(32'h2000_0000);
    coef_write_hi(32'h2000_0001, OKAY);
    set_coef_wdata_lo(32'h2100_0000);
    coef_write_hi(32'h2100_0001, OKAY);
    set_coef_address(20);
    set_coef_wdata_lo(32'h2200_0000);
    axi_setup(1'b1, 1'b1, REG_COEF_WDATA_HI, 32'h2200_0001, 4'hf, REG_COEF_RDATA_LO);
    axi_start();
    axi_wait();
    if (write_request_edge != read_request_edge)
      fail("coefficient write and read not requested in one cycle");
    coef_write_outcome(32'h2200_0001, OKAY);
    if (read_resp !== OKAY || read_data !== coef_model[21][31:0])
      fail($sformatf("coefficient read beside a write answered %b with %08h", read_resp, read_data));
    coef_address = coef_address + 1;
    check_coef_address();
    check_reg(REG_COEF_RDATA_HI, coef_model[21][63:32]);
    set_coef_address(20);
    coef_read_word(OKAY, carried_out, word);
    coef_compare(20, word);

    // address and data channels in either order
    axi_setup(1'b1, 1'b0, REG_CTRL, 32'h1, 4'hf, 12'h0);
    request_data_lag = 3;
    axi_start();
    axi_wait();
    check_reg(REG_CTRL, 1);
    axi_setup(1'b1, 1'b0, REG_CTRL, 32'h0, 4'hf, 12'h0);
    request_data_lag = -2;
    axi_start();
    axi_wait();
    check_reg(REG_CTRL, 0);

    // responses held by the master
    axi_setup(1'b1, 1'b0, REG_COEF_WDATA_LO, 32'h7777_0000, 4'hf, 12'h0);
    request_ready_hold = 6;
    axi_start();
    axi_wait();
    check_reg(REG_COEF_WDATA_LO, 32'h7777_0000);
    axi_setup(1'b0, 1'b1, 12'h0, 32'h0, 4'h0, REG_ID);
    request_ready_hold = 6;
    axi_start();
    axi_wait();
    if (read_data !== ID_VALUE)
      fail("held read of ID returned the wrong value");
    requests_behind_held_responses(value);

    // tag error, cleared by writing 1
    enable(1'b1);
    source_prefix.push_back(stream_words[0]);
    source_prefix.push_back(stream_words[5]);
    source_go(STREAM_MAIN, 0, 0, SOURCE_FULL, 0, 0, 40, cycle + 2);
    wait_source_idle(100);
    wait_core(20);
    check_status(0, 0, 1);
    reg_write(REG_STATUS, 32'h2);
    check_status(0, 0, 1);
    reg_write(REG_STATUS, 32'h0);
    check_status(0, 0, 1);
    reg_write(REG_STATUS, 32'h4);
    check_status(0, 0, 0);
    enable(1'b0);
  endtask

  function automatic bit known_test(input string name);
    case (name)
      "workload": return 1'b1;
      "core_reset": return 1'b1;
      "axi_reset": return 1'b1;
      "coef": return 1'b1;
      "coef_swap": return 1'b1;
      "backpressure": return 1'b1;
      "overrun": return 1'b1;
      "tag_error": return 1'b1;
      "fullscale": return 1'b1;
      "enable": return 1'b1;
      "registers": return 1'b1;
      "reset_phase": return 1'b1;
      default: return 1'b0;
    endcase
  endfunction

  bit test_started = 1'b0;
  bit test_done = 1'b0;

  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    if (!known_test(test_name))
      fail($sformatf("unknown test %s", test_name));
    load_vectors();
    start_up();
    test_started = 1'b1;
    wait (test_done);

    // nothing may follow the last expected block
    source_stop();
    wait_core(200);
    if (sink_block != plan_len || sink_beat != 0)
      fail($sformatf("run ended with %0d of %0d blocks and %0d beats", sink_block, plan_len, sink_beat));
    if (!failed) begin
      $display("BENCH PASS");
      $finish;
    end
  end

  // one process for each run keeps the generated functions small
  initial begin
    wait (test_started);
    if (test_name == "workload") begin
      test_workload();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "core_reset") begin
      test_core_reset();
      enable(1'b0);
      test_status_at_core_reset();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "axi_reset") begin
      test_axi_reset();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "coef") begin
      test_coef();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "coef_swap") begin
      test_coef_swap();
      enable(1'b0);
      test_coef_at_swap();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "backpressure") begin
      test_backpressure();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "overrun") begin
      test_overrun();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "tag_error") begin
      test_tag_error();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "fullscale") begin
      test_fullscale();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "enable") begin
      test_enable();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "reset_phase") begin
      test_reset_phase();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "registers") begin
      test_registers();
      test_done = 1'b1;
    end
  end

endmodule
