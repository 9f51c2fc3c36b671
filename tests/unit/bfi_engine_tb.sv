`timescale 1ns / 1ps

module bfi_engine_tb;

  parameter int BUTTERFLY_UNITS = 2;

  localparam realtime CORE_HALF = 4.386ns;
  localparam int BLOCK_BEATS = 3072;
  localparam int BLOCK_WORDS = 3072;
  localparam int BLOCKS = 8;
  localparam int STREAM_WORDS = 25600;
  localparam int COEF_WORDS = 512;
  localparam int CYCLE_LIMIT = 24000;

  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_BLOCK_COUNT = 12'h00c;
  localparam logic [11:0] REG_COEF_ADDR = 12'h010;
  localparam logic [11:0] REG_COEF_WDATA_LO = 12'h014;
  localparam logic [11:0] REG_COEF_WDATA_HI = 12'h018;
  localparam logic [11:0] REG_COEF_RDATA_LO = 12'h01c;
  localparam logic [11:0] REG_COEF_RDATA_HI = 12'h020;

  // clocks and resets
  logic core_clk;
  logic axi_clk;
  logic core_rst_n;
  logic axi_rst_n;

  initial begin
    core_clk = 1'b0;
    axi_clk = 1'b0;
    forever begin
      #(CORE_HALF);
      core_clk = !core_clk;
      if (core_clk)
        axi_clk = !axi_clk;
    end
  end

  // device
  logic        elem_valid;
  logic [35:0] elem_data;
  logic        beam_valid;
  logic        beam_ready;
  logic [39:0] beam_data;
  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic [11:0] s_axi_awaddr;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_bvalid;
  logic        s_axi_bready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic [11:0] s_axi_araddr;
  logic        s_axi_rvalid;
  logic        s_axi_rready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic [7:0]  scan_out;

  bfi #(
    .BUTTERFLY_UNITS (BUTTERFLY_UNITS)
  ) dut (
    .core_clk      (core_clk),
    .axi_clk       (axi_clk),
    .core_rst_n    (core_rst_n),
    .axi_rst_n     (axi_rst_n),
    .elem_valid    (elem_valid),
    .elem_data     (elem_data),
    .beam_valid    (beam_valid),
    .beam_ready    (beam_ready),
    .beam_data     (beam_data),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  // vectors
  logic [63:0] coef [COEF_WORDS];
  logic [35:0] stream [STREAM_WORDS];
  logic [39:0] expect_beats [BLOCKS*BLOCK_BEATS];

  initial begin
    $readmemh("tests/cases/coef.hex", coef);
    $readmemh("tests/cases/stream.hex", stream);
    $readmemh("tests/cases/expect_s0.hex", expect_beats);
  end

  // results
  int passed;
  int failed;

  task automatic check(input bit condition, input string name);
    if (condition) begin
      passed++;
      $display("pass: %s", name);
    end else begin
      failed++;
      $display("FAIL: %s", name);
    end
  endtask

  // AXI master
  // Readies and valids are sampled at the falling edge, where the registered outputs of the slave are stable.
  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data, output logic [1:0] resp);
    @(posedge axi_clk);
    #1;
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = addr;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hf;
    s_axi_bready = 1'b1;
    while (s_axi_awvalid || s_axi_wvalid || s_axi_bready) begin
      logic address_taken;
      logic data_taken;
      logic response_taken;
      @(negedge axi_clk);
      address_taken = s_axi_awvalid && s_axi_awready;
      data_taken = s_axi_wvalid && s_axi_wready;
      response_taken = s_axi_bvalid && s_axi_bready;
      if (response_taken)
        resp = s_axi_bresp;
      @(posedge axi_clk);
      #1;
      if (address_taken)
        s_axi_awvalid = 1'b0;
      if (data_taken)
        s_axi_wvalid = 1'b0;
      if (response_taken)
        s_axi_bready = 1'b0;
    end
  endtask

  task automatic axi_read(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp);
    @(posedge axi_clk);
    #1;
    s_axi_arvalid = 1'b1;
    s_axi_araddr = addr;
    s_axi_rready = 1'b1;
    while (s_axi_arvalid || s_axi_rready) begin
      logic address_taken;
      logic response_taken;
      @(negedge axi_clk);
      address_taken = s_axi_arvalid && s_axi_arready;
      response_taken = s_axi_rvalid && s_axi_rready;
      if (response_taken) begin
        data = s_axi_rdata;
        resp = s_axi_rresp;
      end
      @(posedge axi_clk);
      #1;
      if (address_taken)
        s_axi_arvalid = 1'b0;
      if (response_taken)
        s_axi_rready = 1'b0;
    end
  endtask

  // element stream, one block every block_period cycles
  int  block_period;
  bit  stream_on;
  int  stream_index;
  longint stream_cycle;

  initial begin
    elem_valid = 1'b0;
    elem_data = '0;
    stream_index = 0;
    stream_cycle = 0;
    wait (stream_on);
    forever begin
      @(posedge core_clk);
      #1;
      elem_valid = 1'b0;
      if (stream_index < STREAM_WORDS && stream_cycle * BLOCK_WORDS >= longint'(stream_index) * block_period) begin
        elem_valid = 1'b1;
        elem_data = stream[stream_index];
        stream_index++;
      end
      stream_cycle++;
    end
  end

  // output backpressure
  bit ready_random;

  always @(posedge core_clk) begin
    #1;
    beam_ready = !ready_random || ($urandom % 4 != 0);
  end

  // beat checker
  bit     compare_on;
  longint cycle;
  longint swap_cycle [BLOCKS];
  longint last_cycle [BLOCKS];
  int     beats;
  int     mismatches [BLOCKS];
  int     swaps;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (compare_on && dut.u_scheduler.swap && swaps < BLOCKS) begin
      swap_cycle[swaps] = cycle;
      swaps++;
    end
    if (compare_on && beam_valid && beam_ready && beats < BLOCKS * BLOCK_BEATS) begin
      if (beam_data !== expect_beats[beats]) begin
        if (mismatches[beats/BLOCK_BEATS] < 4)
          $display("block %0d beat %0d: got %010h, expected %010h", beats / BLOCK_BEATS, beats % BLOCK_BEATS, beam_data, expect_beats[beats]);
        mismatches[beats/BLOCK_BEATS]++;
      end
      if (beats % BLOCK_BEATS == BLOCK_BEATS - 1)
        last_cycle[beats/BLOCK_BEATS] = cycle;
      beats++;
    end
  end

  // no overrun and no tag error
  logic overrun_seen;

  always @(posedge core_clk) begin
    if (dut.overrun_toggle !== 1'b0 || dut.tag_error_toggle !== 1'b0)
      overrun_seen <= 1'b1;
  end

  // sequence
  initial begin
    logic [1:0]  resp;
    logic [31:0] data_low;
    logic [31:0] data_high;
    int          errors;
    longint      longest;
    int          timeout;

    passed = 0;
    failed = 0;
    compare_on = 1'b1;
    ready_random = 1'b0;
    beats = 0;
    swaps = 0;
    cycle = 0;
    overrun_seen = 1'b0;
    for (int block = 0; block < BLOCKS; block++)
      mismatches[block] = 0;
    if (!$value$plusargs("block_period=%d", block_period))
      block_period = CYCLE_LIMIT;
    stream_on = 1'b0;
    beam_ready = 1'b1;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    s_axi_rready = 1'b0;
    core_rst_n = 1'b0;
    axi_rst_n = 1'b0;
    repeat (8)
      @(posedge axi_clk);
    core_rst_n = 1'b1;
    axi_rst_n = 1'b1;
    repeat (8)
      @(posedge axi_clk);

    // coefficient load and read-back
    errors = 0;
    axi_write(REG_COEF_ADDR, 32'd0, resp);
    errors += int'(resp != 2'b00);
    for (int word = 0; word < COEF_WORDS; word++) begin
      axi_write(REG_COEF_WDATA_LO, coef[word][31:0], resp);
      errors += int'(resp != 2'b00);
      axi_write(REG_COEF_WDATA_HI, coef[word][63:32], resp);
      errors += int'(resp != 2'b00);
    end
    check(errors == 0, "coefficient load answered OKAY");
    errors = 0;
    axi_write(REG_COEF_ADDR, 32'd0, resp);
    for (int word = 0; word < COEF_WORDS; word++) begin
      axi_read(REG_COEF_RDATA_LO, data_low, resp);
      errors += int'(resp != 2'b00);
      axi_read(REG_COEF_RDATA_HI, data_high, resp);
      errors += int'(resp != 2'b00);
      errors += int'({data_high, data_low} !== coef[word]);
    end
    check(errors == 0, "coefficient read-back matches");

    // stream, with one refused coefficient access while the first block is in the engine
    axi_write(REG_CTRL, 32'd1, resp);
    stream_on = 1'b1;
    wait (swaps == 1);
    repeat (100)
      @(posedge core_clk);
    axi_read(REG_COEF_RDATA_LO, data_low, resp);
    check(resp == 2'b10, "coefficient read during a block answered SLVERR");
    axi_write(REG_COEF_WDATA_HI, 32'hdead_beef, resp);
    check(resp == 2'b10, "coefficient write during a block answered SLVERR");
    timeout = 0;
    while (beats < BLOCKS * BLOCK_BEATS && timeout < 60 * BLOCKS * block_period) begin
      @(posedge core_clk);
      timeout++;
    end
    repeat (16)
      @(posedge core_clk);

    // status after the last block
    axi_read(REG_BLOCK_COUNT, data_low, resp);
    check(data_low == BLOCKS, $sformatf("BLOCK_COUNT reads %0d", data_low));
    axi_read(REG_STATUS, data_low, resp);
    check(data_low[1:0] == 2'b00, "STATUS shows no overrun and an idle engine");
    check(!overrun_seen, "no overrun or tag error");

    check(beats == BLOCKS * BLOCK_BEATS, $sformatf("%0d beats received of %0d", beats, BLOCKS * BLOCK_BEATS));
    longest = 0;
    for (int block = 0; block < BLOCKS; block++) begin
      check(mismatches[block] == 0 && beats >= (block + 1) * BLOCK_BEATS, $sformatf("block %0d matches expect_s0 (%0d mismatches)", block, mismatches[block]));
      if (block < swaps && beats >= (block + 1) * BLOCK_BEATS) begin
        $display("block %0d: %0d cycles from set swap to last beat", block, last_cycle[block] - swap_cycle[block]);
        if (last_cycle[block] - swap_cycle[block] > longest)
          longest = last_cycle[block] - swap_cycle[block];
      end
    end
    $display("longest block: %0d cycles", longest);
    if (BUTTERFLY_UNITS == 2)
      check(longest > 0 && longest <= CYCLE_LIMIT, $sformatf("block cycles %0d within %0d", longest, CYCLE_LIMIT));
    else
      check(longest > 0 && longest <= 2 * CYCLE_LIMIT, $sformatf("block cycles %0d within %0d", longest, 2 * CYCLE_LIMIT));

    // core reset in mid-block, then a restart from sample 0 under output backpressure
    compare_on = 1'b0;
    ready_random = 1'b1;
    block_period = block_period * 3 / 2;
    @(posedge core_clk);
    #2;
    stream_index = 0;
    stream_cycle = 0;
    wait (dut.u_scheduler.swap);
    repeat (3000)
      @(posedge core_clk);
    #2;
    core_rst_n = 1'b0;
    stream_index = STREAM_WORDS;
    repeat (8)
      @(posedge core_clk);
    #2;
    core_rst_n = 1'b1;
    repeat (10)
      @(posedge core_clk);
    #2;
    beats = 0;
    swaps = 0;
    for (int block = 0; block < BLOCKS; block++)
      mismatches[block] = 0;
    compare_on = 1'b1;
    stream_index = 0;
    stream_cycle = 0;
    timeout = 0;
    while (beats < 2 * BLOCK_BEATS && timeout < 4 * block_period) begin
      @(posedge core_clk);
      timeout++;
    end
    for (int block = 0; block < 2; block++)
      check(mismatches[block] == 0 && beats >= (block + 1) * BLOCK_BEATS, $sformatf("after reset, block %0d matches expect_s0 with backpressure (%0d mismatches)", block, mismatches[block]));
    axi_read(REG_BLOCK_COUNT, data_low, resp);
    check(data_low == 2, $sformatf("BLOCK_COUNT reads %0d after the reset", data_low));
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1);
    $finish;
  end

endmodule
