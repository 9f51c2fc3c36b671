`timescale 1ns / 1ps

module axi_regs_tb;

  localparam realtime CORE_HALF = 4.386ns;

  localparam logic [11:0] ADDR_ID            = 12'h000;
  localparam logic [11:0] ADDR_CTRL          = 12'h004;
  localparam logic [11:0] ADDR_STATUS        = 12'h008;
  localparam logic [11:0] ADDR_BLOCK_COUNT   = 12'h00C;
  localparam logic [11:0] ADDR_COEF_ADDR     = 12'h010;
  localparam logic [11:0] ADDR_COEF_WDATA_LO = 12'h014;
  localparam logic [11:0] ADDR_COEF_WDATA_HI = 12'h018;
  localparam logic [11:0] ADDR_COEF_RDATA_LO = 12'h01C;
  localparam logic [11:0] ADDR_COEF_RDATA_HI = 12'h020;
  localparam logic [11:0] ADDR_CONFIG        = 12'h024;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  logic core_clk;
  logic axi_clk;
  logic core_rst_n;
  logic axi_rst_n;

  // axi_clk is core_clk / 2 with rising edges in the same time step
  initial begin
    core_clk = 1'b0;
    axi_clk = 1'b0;
    forever begin
      #(CORE_HALF);
      core_clk = 1'b1;
      axi_clk = 1'b1;
      #(CORE_HALF);
      core_clk = 1'b0;
      #(CORE_HALF);
      core_clk = 1'b1;
      #(CORE_HALF);
      core_clk = 1'b0;
      axi_clk = 1'b0;
    end
  end

  logic core_sync_n;
  logic axi_sync_n;
  logic core_axi_sync_n;

  bfi_reset_sync u_core_reset_sync (
    .clk        (core_clk),
    .rst_port_n (core_rst_n),
    .test_mode  (1'b0),
    .rst_n      (core_sync_n)
  );

  bfi_reset_sync u_axi_reset_sync (
    .clk        (axi_clk),
    .rst_port_n (axi_rst_n),
    .test_mode  (1'b0),
    .rst_n      (axi_sync_n)
  );

  bfi_reset_sync u_core_reset_axi_sync (
    .clk        (axi_clk),
    .rst_port_n (core_rst_n),
    .test_mode  (1'b0),
    .rst_n      (core_axi_sync_n)
  );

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

  logic        ctrl_enable;
  logic        coef_req;
  logic        coef_write;
  logic [8:0]  coef_addr;
  logic [63:0] coef_wdata;
  logic        coef_ack;
  logic        coef_ok;
  logic [63:0] coef_rdata;

  // core side stand-in, all on core_clk
  logic        busy;
  logic [15:0] block_count;
  logic        overrun_toggle;
  logic        tag_error_toggle;
  logic        flip_overrun;
  logic        flip_tag_error;
  logic        ack_q;
  logic        ok_q;
  logic [63:0] rdata_q;
  logic [2:0]  latency_count;
  int          core_latency;
  logic [63:0] coef_memory [512];

  bfi_axi_regs #(.BUTTERFLY_UNITS(2)) dut (
    .axi_clk          (axi_clk),
    .rst_n            (axi_sync_n),
    .core_rst_axi_n   (core_axi_sync_n),
    .s_axi_awvalid    (s_axi_awvalid),
    .s_axi_awready    (s_axi_awready),
    .s_axi_awaddr     (s_axi_awaddr),
    .s_axi_wvalid     (s_axi_wvalid),
    .s_axi_wready     (s_axi_wready),
    .s_axi_wdata      (s_axi_wdata),
    .s_axi_wstrb      (s_axi_wstrb),
    .s_axi_bvalid     (s_axi_bvalid),
    .s_axi_bready     (s_axi_bready),
    .s_axi_bresp      (s_axi_bresp),
    .s_axi_arvalid    (s_axi_arvalid),
    .s_axi_arready    (s_axi_arready),
    .s_axi_araddr     (s_axi_araddr),
    .s_axi_rvalid     (s_axi_rvalid),
    .s_axi_rready     (s_axi_rready),
    .s_axi_rdata      (s_axi_rdata),
    .s_axi_rresp      (s_axi_rresp),
    .ctrl_enable      (ctrl_enable),
    .busy             (busy),
    .block_count      (block_count),
    .overrun_toggle   (overrun_toggle),
    .tag_error_toggle (tag_error_toggle),
    .coef_req         (coef_req),
    .coef_write       (coef_write),
    .coef_addr        (coef_addr),
    .coef_wdata       (coef_wdata),
    .coef_ack         (coef_ack),
    .coef_ok          (coef_ok),
    .coef_rdata       (coef_rdata)
  );

  // toggles, cleared by the AXI reset as in the core
  always @(posedge core_clk or negedge axi_sync_n) begin
    if (!axi_sync_n) begin
      overrun_toggle <= 1'b0;
      tag_error_toggle <= 1'b0;
    end else begin
      if (flip_overrun) begin
        overrun_toggle <= !overrun_toggle;
      end
      if (flip_tag_error) begin
        tag_error_toggle <= !tag_error_toggle;
      end
    end
  end

  // coefficient port as the core drives it
  always @(posedge core_clk or negedge core_sync_n) begin
    if (!core_sync_n) begin
      ack_q <= 1'b0;
      ok_q <= 1'b0;
      rdata_q <= '0;
      latency_count <= '0;
    end else begin
      if (!coef_req) begin
        ack_q <= 1'b0;
        latency_count <= '0;
      end else if (!ack_q) begin
        if (busy) begin
          ack_q <= 1'b1;
          ok_q <= 1'b0;
        end else if (int'(latency_count) == core_latency) begin
          ack_q <= 1'b1;
          ok_q <= 1'b1;
          if (coef_write) begin
            coef_memory[coef_addr] <= coef_wdata;
          end else begin
            rdata_q <= coef_memory[coef_addr];
          end
        end else begin
          latency_count <= latency_count + 3'd1;
        end
      end
    end
  end

  assign coef_ack = core_sync_n ? ack_q : coef_req;
  assign coef_ok = core_sync_n ? ok_q : 1'b0;
  assign coef_rdata = rdata_q;

  // check bookkeeping
  int case_errors;
  int passed;
  int failed;

  task automatic expect_equal(input string what, input logic [63:0] seen, input logic [63:0] wanted);
    if (seen !== wanted) begin
      $display("  mismatch %s: got 0x%0h, expected 0x%0h at %0t", what, seen, wanted, $time);
      case_errors++;
    end
  endtask

  task automatic begin_case();
    case_errors = 0;
  endtask

  task automatic end_case(input string name);
    if (case_errors == 0) begin
      $display("PASS axi_regs/%s", name);
      passed++;
    end else begin
      $display("FAIL axi_regs/%s (%0d mismatches)", name, case_errors);
      failed++;
    end
  endtask

  // master side
  // inputs change 1 ns after a rising edge, and handshakes are judged at the
  // falling edge before the rising edge that takes them
  task automatic axi_clock();
    @(posedge axi_clk);
    #1ns;
  endtask

  task automatic send_address(input logic [11:0] addr);
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = addr;
    forever begin
      @(negedge axi_clk);
      if (s_axi_awready) begin
        break;
      end
    end
    axi_clock();
    s_axi_awvalid = 1'b0;
  endtask

  task automatic send_data(input logic [31:0] data, input logic [3:0] strobe);
    s_axi_wvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    forever begin
      @(negedge axi_clk);
      if (s_axi_wready) begin
        break;
      end
    end
    axi_clock();
    s_axi_wvalid = 1'b0;
  endtask

  task automatic take_response(output logic [1:0] response);
    s_axi_bready = 1'b1;
    forever begin
      @(negedge axi_clk);
      if (s_axi_bvalid) begin
        break;
      end
    end
    response = s_axi_bresp;
    axi_clock();
    s_axi_bready = 1'b0;
  endtask

  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strobe, output logic [1:0] response);
    fork
      send_address(addr);
      send_data(data, strobe);
    join
    take_response(response);
  endtask

  task automatic axi_read(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] response);
    s_axi_arvalid = 1'b1;
    s_axi_araddr = addr;
    forever begin
      @(negedge axi_clk);
      if (s_axi_arready) begin
        break;
      end
    end
    axi_clock();
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b1;
    forever begin
      @(negedge axi_clk);
      if (s_axi_rvalid) begin
        break;
      end
    end
    data = s_axi_rdata;
    response = s_axi_rresp;
    axi_clock();
    s_axi_rready = 1'b0;
  endtask

  task automatic check_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strobe, input logic [1:0] wanted);
    logic [1:0] response;
    axi_write(addr, data, strobe, response);
    expect_equal($sformatf("write response at 0x%03h", addr), 64'(response), 64'(wanted));
  endtask

  task automatic check_read(input logic [11:0] addr, input logic [31:0] wanted, input logic [1:0] wanted_response);
    logic [31:0] data;
    logic [1:0]  response;
    axi_read(addr, data, response);
    expect_equal($sformatf("read data at 0x%03h", addr), 64'(data), 64'(wanted));
    expect_equal($sformatf("read response at 0x%03h", addr), 64'(response), 64'(wanted_response));
  endtask

  task automatic coef_write_word(input logic [63:0] value, input logic [1:0] wanted);
    check_write(ADDR_COEF_WDATA_LO, value[31:0], 4'hF, OKAY);
    check_write(ADDR_COEF_WDATA_HI, value[63:32], 4'hF, wanted);
  endtask

  task automatic core_cycles(input int count);
    repeat (count) begin
      @(posedge core_clk);
    end
    #1ns;
  endtask

  task automatic flip(input bit overrun);
    @(posedge core_clk);
    #1ns;
    if (overrun) begin
      flip_overrun = 1'b1;
    end else begin
      flip_tag_error = 1'b1;
    end
    @(posedge core_clk);
    #1ns;
    flip_overrun = 1'b0;
    flip_tag_error = 1'b0;
  endtask

  task automatic reset_both();
    axi_rst_n = 1'b0;
    core_rst_n = 1'b0;
    core_cycles(12);
    axi_rst_n = 1'b1;
    core_rst_n = 1'b1;
    core_cycles(12);
  endtask

  // W1C clears that meet an event in one cycle
  int w1c_meetings;
  int w1c_losses;

  always @(posedge axi_clk) begin
    if (axi_sync_n && dut.overrun_event && dut.register_write_go && dut.write_word == 10'd2 && dut.write_data[1] && dut.write_strb[0]) begin
      w1c_meetings++;
      #1ns;
      if (!dut.overrun_flag) begin
        w1c_losses++;
      end
    end
  end

  // watchdog
  initial begin
    #20ms;
    $display("FAIL axi_regs/watchdog");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

  logic [31:0] value;
  logic [1:0]  response;
  logic [1:0]  write_response;
  logic [31:0] read_data;
  logic [1:0]  read_response;
  int          edge_index;

  initial begin
    passed = 0;
    failed = 0;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    s_axi_rready = 1'b0;
    busy = 1'b0;
    block_count = 16'd0;
    flip_overrun = 1'b0;
    flip_tag_error = 1'b0;
    core_latency = 2;
    w1c_meetings = 0;
    w1c_losses = 0;
    for (int i = 0; i < 512; i++) begin
      coef_memory[i] = 64'hdead_0000_0000_0000 | 64'(i);
    end
    axi_rst_n = 1'b0;
    core_rst_n = 1'b0;
    core_cycles(12);

    // readies stay low in reset and rise at edge 3 of the release
    begin_case();
    expect_equal("awready in reset", 64'(s_axi_awready), 0);
    expect_equal("wready in reset", 64'(s_axi_wready), 0);
    expect_equal("arready in reset", 64'(s_axi_arready), 0);
    core_rst_n = 1'b1;
    @(posedge axi_clk);
    #2ns;
    axi_rst_n = 1'b1;
    for (edge_index = 0; edge_index < 5; edge_index++) begin
      @(posedge axi_clk);
      #1ns;
      expect_equal($sformatf("awready after edge %0d", edge_index), 64'(s_axi_awready), 64'(edge_index >= 3));
      expect_equal($sformatf("wready after edge %0d", edge_index), 64'(s_axi_wready), 64'(edge_index >= 3));
      expect_equal($sformatf("arready after edge %0d", edge_index), 64'(s_axi_arready), 64'(edge_index >= 3));
    end
    end_case("reset_release_edges");

    // register defaults
    begin_case();
    check_read(ADDR_ID, 32'h4246_4901, OKAY);
    check_read(ADDR_CTRL, 32'd0, OKAY);
    check_read(ADDR_STATUS, 32'd0, OKAY);
    check_read(ADDR_BLOCK_COUNT, 32'd0, OKAY);
    check_read(ADDR_COEF_ADDR, 32'd0, OKAY);
    check_read(ADDR_COEF_WDATA_LO, 32'd0, OKAY);
    check_read(ADDR_COEF_WDATA_HI, 32'd0, OKAY);
    check_read(ADDR_COEF_RDATA_HI, 32'd0, OKAY);
    check_read(ADDR_CONFIG, 32'd2, OKAY);
    expect_equal("ctrl_enable", 64'(ctrl_enable), 0);
    end_case("reset_values");

    // control register, strobes, read-only registers and the map
    begin_case();
    check_write(ADDR_CTRL, 32'hFFFF_FFFF, 4'hE, OKAY);
    check_read(ADDR_CTRL, 32'd0, OKAY);
    check_write(ADDR_CTRL, 32'h0000_0001, 4'h1, OKAY);
    check_read(ADDR_CTRL, 32'd1, OKAY);
    expect_equal("ctrl_enable", 64'(ctrl_enable), 1);
    check_read(ADDR_CTRL | 12'h3, 32'd1, OKAY);
    check_write(ADDR_ID, 32'h1234_5678, 4'hF, OKAY);
    check_read(ADDR_ID, 32'h4246_4901, OKAY);
    check_write(ADDR_CONFIG, 32'h0, 4'hF, OKAY);
    check_read(ADDR_CONFIG, 32'd2, OKAY);
    check_write(ADDR_COEF_RDATA_LO, 32'h5555_5555, 4'hF, OKAY);
    check_write(12'h028, 32'h1, 4'hF, SLVERR);
    check_write(12'hFFC, 32'h1, 4'hF, SLVERR);
    check_read(12'h028, 32'd0, SLVERR);
    check_read(12'h800, 32'd0, SLVERR);
    check_write(ADDR_COEF_WDATA_LO, 32'hA1B2_C3D4, 4'h5, OKAY);
    check_read(ADDR_COEF_WDATA_LO, 32'h00B2_00D4, OKAY);
    check_write(ADDR_COEF_ADDR, 32'hFFFF_FFFF, 4'h2, OKAY);
    check_read(ADDR_COEF_ADDR, 32'h100, OKAY);
    check_write(ADDR_COEF_ADDR, 32'd0, 4'hF, OKAY);
    block_count = 16'hBEEF;
    busy = 1'b1;
    check_read(ADDR_BLOCK_COUNT, 32'h0000_BEEF, OKAY);
    check_read(ADDR_STATUS, 32'h1, OKAY);
    busy = 1'b0;
    block_count = 16'd0;
    end_case("registers_and_map");

    // coefficient load, read-back, auto-increment and wrap
    begin_case();
    check_write(ADDR_CTRL, 32'd0, 4'hF, OKAY);
    check_write(ADDR_COEF_ADDR, 32'd509, 4'hF, OKAY);
    for (int i = 0; i < 4; i++) begin
      coef_write_word({32'h1000_0000 + 32'(i), 32'h2000_0000 + 32'(i)}, OKAY);
    end
    check_read(ADDR_COEF_ADDR, 32'd1, OKAY);
    expect_equal("memory 509", coef_memory[509], 64'h1000_0000_2000_0000);
    expect_equal("memory 511", coef_memory[511], 64'h1000_0002_2000_0002);
    expect_equal("memory 0", coef_memory[0], 64'h1000_0003_2000_0003);
    check_write(ADDR_COEF_ADDR, 32'd510, 4'hF, OKAY);
    check_read(ADDR_COEF_RDATA_LO, 32'h2000_0001, OKAY);
    check_read(ADDR_COEF_RDATA_HI, 32'h1000_0001, OKAY);
    check_read(ADDR_COEF_RDATA_LO, 32'h2000_0002, OKAY);
    check_read(ADDR_COEF_RDATA_HI, 32'h1000_0002, OKAY);
    check_read(ADDR_COEF_RDATA_LO, 32'h2000_0003, OKAY);
    check_read(ADDR_COEF_ADDR, 32'd1, OKAY);
    check_read(ADDR_COEF_WDATA_HI, 32'h1000_0003, OKAY);
    end_case("coefficient_load_and_wrap");

    // a partial write of COEF_WDATA_HI writes the merged word
    begin_case();
    check_write(ADDR_COEF_ADDR, 32'd7, 4'hF, OKAY);
    check_write(ADDR_COEF_WDATA_LO, 32'h0102_0304, 4'hF, OKAY);
    check_write(ADDR_COEF_WDATA_HI, 32'h1122_3344, 4'hF, OKAY);
    check_write(ADDR_COEF_WDATA_HI, 32'hAABB_CCDD, 4'h5, OKAY);
    expect_equal("memory 7", coef_memory[7], 64'h1122_3344_0102_0304);
    expect_equal("memory 8", coef_memory[8], 64'h11BB_33DD_0102_0304);
    check_read(ADDR_COEF_WDATA_HI, 32'h11BB_33DD, OKAY);
    check_read(ADDR_COEF_ADDR, 32'd9, OKAY);
    end_case("coefficient_strobes");

    // a busy engine refuses, and nothing changes
    begin_case();
    busy = 1'b1;
    check_write(ADDR_COEF_ADDR, 32'd20, 4'hF, OKAY);
    check_write(ADDR_COEF_WDATA_LO, 32'h7777_7777, 4'hF, OKAY);
    coef_memory[20] = 64'h0;
    check_write(ADDR_COEF_WDATA_HI, 32'h6666_6666, 4'hF, SLVERR);
    check_read(ADDR_COEF_RDATA_LO, 32'd0, SLVERR);
    check_read(ADDR_COEF_ADDR, 32'd20, OKAY);
    check_read(ADDR_COEF_WDATA_HI, 32'h11BB_33DD, OKAY);
    check_read(ADDR_COEF_RDATA_HI, 32'h1000_0003, OKAY);
    expect_equal("memory 20", coef_memory[20], 64'h0);
    busy = 1'b0;
    coef_write_word(64'h5A5A_5A5A_A5A5_A5A5, OKAY);
    expect_equal("memory 20 after", coef_memory[20], 64'h5A5A_5A5A_A5A5_A5A5);
    end_case("coefficient_refused_busy");

    // a write and a read of one register carried out in one cycle
    begin_case();
    check_write(ADDR_CTRL, 32'd0, 4'hF, OKAY);
    fork
      axi_write(ADDR_CTRL, 32'd1, 4'hF, write_response);
      axi_read(ADDR_CTRL, read_data, read_response);
    join
    expect_equal("read beside write", 64'(read_data), 64'd0);
    expect_equal("write response", 64'(write_response), 64'(OKAY));
    check_read(ADDR_CTRL, 32'd1, OKAY);
    check_write(ADDR_CTRL, 32'd0, 4'hF, OKAY);
    end_case("write_and_read_same_cycle");

    // coefficient write and read completed together, write first
    begin_case();
    check_write(ADDR_COEF_ADDR, 32'd100, 4'hF, OKAY);
    coef_memory[101] = 64'hCAFE_F00D_0BAD_BEEF;
    check_write(ADDR_COEF_WDATA_LO, 32'h0000_0064, 4'hF, OKAY);
    fork
      axi_write(ADDR_COEF_WDATA_HI, 32'h6400_0000, 4'hF, write_response);
      axi_read(ADDR_COEF_RDATA_LO, read_data, read_response);
    join
    expect_equal("write response", 64'(write_response), 64'(OKAY));
    expect_equal("read response", 64'(read_response), 64'(OKAY));
    expect_equal("memory 100", coef_memory[100], 64'h6400_0000_0000_0064);
    expect_equal("read data", 64'(read_data), 64'h0BAD_BEEF);
    check_read(ADDR_COEF_RDATA_HI, 32'hCAFE_F00D, OKAY);
    check_read(ADDR_COEF_ADDR, 32'd102, OKAY);
    end_case("coefficient_write_and_read_same_cycle");

    // address and data channels taken apart, and held responses
    begin_case();
    fork
      send_address(ADDR_COEF_WDATA_LO);
      begin
        core_cycles(10);
        send_data(32'h1357_9BDF, 4'hF);
      end
    join
    take_response(response);
    expect_equal("late data response", 64'(response), 64'(OKAY));
    fork
      send_data(32'h2468_ACE0, 4'hF);
      begin
        core_cycles(7);
        send_address(ADDR_COEF_WDATA_LO);
      end
    join
    core_cycles(8);
    expect_equal("bvalid held", 64'(s_axi_bvalid), 1);
    expect_equal("awready with response outstanding", 64'(s_axi_awready), 0);
    expect_equal("wready with response outstanding", 64'(s_axi_wready), 0);
    take_response(response);
    expect_equal("late address response", 64'(response), 64'(OKAY));
    check_read(ADDR_COEF_WDATA_LO, 32'h2468_ACE0, OKAY);
    s_axi_arvalid = 1'b1;
    s_axi_araddr = ADDR_ID;
    axi_clock();
    s_axi_arvalid = 1'b0;
    core_cycles(8);
    expect_equal("rvalid held", 64'(s_axi_rvalid), 1);
    expect_equal("arready with response outstanding", 64'(s_axi_arready), 0);
    expect_equal("held read data", 64'(s_axi_rdata), 64'h4246_4901);
    s_axi_rready = 1'b1;
    axi_clock();
    s_axi_rready = 1'b0;
    axi_clock();
    expect_equal("rvalid after", 64'(s_axi_rvalid), 0);
    end_case("split_channels_and_backpressure");

    // sticky status bits
    begin_case();
    flip(1'b1);
    core_cycles(12);
    check_read(ADDR_STATUS, 32'h2, OKAY);
    flip(1'b0);
    core_cycles(12);
    check_read(ADDR_STATUS, 32'h6, OKAY);
    check_write(ADDR_STATUS, 32'h2, 4'hF, OKAY);
    check_read(ADDR_STATUS, 32'h4, OKAY);
    check_write(ADDR_STATUS, 32'h4, 4'h0, OKAY);
    check_read(ADDR_STATUS, 32'h4, OKAY);
    check_write(ADDR_STATUS, 32'hFFFF_FFFF, 4'hF, OKAY);
    check_read(ADDR_STATUS, 32'h0, OKAY);
    end_case("status_sticky_bits");

    // a clear in the cycle of a new event leaves the bit set
    begin_case();
    for (int offset = 0; offset < 12; offset++) begin
      flip(1'b1);
      core_cycles(12);
      fork
        flip(1'b1);
        begin
          core_cycles(offset);
          check_write(ADDR_STATUS, 32'h2, 4'hF, OKAY);
        end
      join
      core_cycles(12);
      check_write(ADDR_STATUS, 32'h2, 4'hF, OKAY);
    end
    expect_equal("clears that met an event", 64'(w1c_meetings > 0), 1);
    expect_equal("events lost to a clear", 64'(w1c_losses), 0);
    end_case("status_clear_meets_event");

    // events from two core cycles before a core reset to one after its edge 0 set STATUS,
    // and a core reset alone sets nothing
    begin_case();
    for (int phase = 0; phase < 10; phase++) begin
      core_cycles(12);
      check_write(ADDR_STATUS, 32'h6, 4'hF, OKAY);
      @(posedge axi_clk);
      if (phase % 2 == 1) begin
        @(posedge core_clk);
      end
      #1ns;
      fork
        begin
          if (phase >= 2) begin
            repeat (phase / 2 - 1) @(posedge core_clk);
            #1ns;
            flip_overrun = 1'b1;
            flip_tag_error = 1'b1;
            @(posedge core_clk);
            #1ns;
            flip_overrun = 1'b0;
            flip_tag_error = 1'b0;
          end
        end
        begin
          repeat (2) @(posedge core_clk);
          #1ns;
          core_rst_n = 1'b0;
        end
      join
      core_cycles(10);
      core_rst_n = 1'b1;
      core_cycles(16);
      check_read(ADDR_STATUS, (phase >= 2) ? 32'h6 : 32'h0, OKAY);
    end
    check_write(ADDR_STATUS, 32'h6, 4'hF, OKAY);
    core_rst_n = 1'b0;
    core_cycles(12);
    check_read(ADDR_STATUS, 32'h8, OKAY);
    check_write(ADDR_COEF_ADDR, 32'd30, 4'hF, OKAY);
    coef_memory[30] = 64'h0;
    coef_write_word(64'h3333_3333_3333_3333, SLVERR);
    check_read(ADDR_COEF_RDATA_LO, 32'd0, SLVERR);
    check_read(ADDR_COEF_ADDR, 32'd30, OKAY);
    expect_equal("memory 30", coef_memory[30], 64'h0);
    check_write(ADDR_CTRL, 32'd1, 4'hF, OKAY);
    check_read(ADDR_CTRL, 32'd1, OKAY);
    core_rst_n = 1'b1;
    core_cycles(12);
    check_read(ADDR_STATUS, 32'h0, OKAY);
    check_read(ADDR_CTRL, 32'd1, OKAY);
    check_write(ADDR_CTRL, 32'd0, 4'hF, OKAY);
    end_case("core_reset");

    // requests completing at edges 1 to 4 of the core reset release
    begin_case();
    for (int completion = 1; completion <= 4; completion++) begin
      check_write(ADDR_COEF_ADDR, 32'd40, 4'hF, OKAY);
      core_rst_n = 1'b0;
      core_cycles(12);
      @(posedge axi_clk);
      #2ns;
      core_rst_n = 1'b1;
      for (int i = 0; i < completion; i++) begin
        @(posedge axi_clk);
      end
      #1ns;
      s_axi_arvalid = 1'b1;
      s_axi_araddr = ADDR_COEF_RDATA_LO;
      @(negedge axi_clk);
      expect_equal("arready before completion", 64'(s_axi_arready), 1);
      axi_clock();
      s_axi_arvalid = 1'b0;
      s_axi_rready = 1'b1;
      forever begin
        @(negedge axi_clk);
        if (s_axi_rvalid) begin
          break;
        end
      end
      expect_equal($sformatf("response for completion at edge %0d", completion), 64'(s_axi_rresp), (completion >= 3) ? 64'(OKAY) : 64'(SLVERR));
      axi_clock();
      s_axi_rready = 1'b0;
      core_cycles(4);
    end
    end_case("core_reset_release_edge");

    // a request pending when the core enters reset is answered SLVERR
    begin_case();
    core_latency = 7;
    check_write(ADDR_COEF_ADDR, 32'd50, 4'hF, OKAY);
    fork
      check_read(ADDR_COEF_RDATA_LO, 32'd0, SLVERR);
      begin
        wait (coef_req);
        core_cycles(1);
        core_rst_n = 1'b0;
      end
    join
    check_read(ADDR_COEF_ADDR, 32'd50, OKAY);
    core_cycles(4);
    core_rst_n = 1'b1;
    core_cycles(12);
    core_latency = 2;
    check_read(ADDR_COEF_RDATA_LO, coef_memory[50][31:0], OKAY);
    end_case("core_reset_during_request");

    // axi reset in mid-traffic
    begin_case();
    check_write(ADDR_CTRL, 32'd1, 4'hF, OKAY);
    check_write(ADDR_COEF_ADDR, 32'd60, 4'hF, OKAY);
    fork
      send_address(ADDR_COEF_WDATA_LO);
      send_data(32'h9999_9999, 4'hF);
    join
    core_cycles(4);
    expect_equal("bvalid before reset", 64'(s_axi_bvalid), 1);
    axi_rst_n = 1'b0;
    core_cycles(8);
    expect_equal("bvalid in reset", 64'(s_axi_bvalid), 0);
    expect_equal("awready in reset", 64'(s_axi_awready), 0);
    expect_equal("arready in reset", 64'(s_axi_arready), 0);
    expect_equal("ctrl_enable in reset", 64'(ctrl_enable), 0);
    axi_rst_n = 1'b1;
    core_cycles(12);
    check_read(ADDR_CTRL, 32'd0, OKAY);
    check_read(ADDR_COEF_ADDR, 32'd0, OKAY);
    check_read(ADDR_COEF_WDATA_LO, 32'd0, OKAY);
    check_read(ADDR_STATUS, 32'd0, OKAY);
    end_case("axi_reset_mid_traffic");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
