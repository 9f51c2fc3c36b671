`timescale 1ns/100fs

module bfi_fourstate_tb;

  localparam realtime CORE_PERIOD = 8.771;
  localparam int RESET_CYCLES = 20;
  localparam int RUN_CYCLES = 400;
  localparam int FIRST_CHECKED_EDGE = 3;
  localparam int HANDSHAKE_LIMIT = 32;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [31:0] ID_VALUE = 32'h4246_4901;
  localparam logic [1:0] OKAY = 2'b00;

  localparam int OUTPUTS = 7;
  localparam int FIRST_AXI_OUTPUT = 2;

  // ports
  logic        core_clk = 1'b0;
  logic        axi_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        axi_rst_n = 1'b0;
  logic        elem_valid = 1'b0;
  logic [35:0] elem_data = '0;
  logic        beam_valid;
  logic        beam_ready = 1'b0;
  logic [39:0] beam_data;
  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [11:0] s_axi_awaddr = '0;
  logic        s_axi_wvalid = 1'b0;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  logic        s_axi_bvalid;
  logic        s_axi_bready = 1'b0;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [11:0] s_axi_araddr = '0;
  logic        s_axi_rvalid;
  logic        s_axi_rready = 1'b0;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  bfi dut (.*);

  // clocks
  // axi_clk is toggled in the time step of the rising core_clk edge, before any flop output
  // changes, so both clocks sample the same values at their common edges
  always #(CORE_PERIOD / 2) core_clk = !core_clk;

  always @(posedge core_clk) axi_clk = !axi_clk;

  // edges since reset release
  logic released = 1'b0;
  int   core_edges = 0;
  int   axi_edges = 0;

  always @(posedge core_clk) if (released) core_edges <= core_edges + 1;
  always @(posedge axi_clk) if (released) axi_edges <= axi_edges + 1;

  // unknown-value sampling
  string names [OUTPUTS] = '{"beam_valid", "scan_out", "s_axi_awready", "s_axi_wready",
                             "s_axi_bvalid", "s_axi_arready", "s_axi_rvalid"};
  logic  unknown [OUTPUTS];
  int    samples [OUTPUTS];
  int    unknown_cycles [OUTPUTS];
  real   first_unknown [OUTPUTS];

  always_comb begin
    unknown[0] = $isunknown(beam_valid);
    unknown[1] = $isunknown(scan_out);
    unknown[2] = $isunknown(s_axi_awready);
    unknown[3] = $isunknown(s_axi_wready);
    unknown[4] = $isunknown(s_axi_bvalid);
    unknown[5] = $isunknown(s_axi_arready);
    unknown[6] = $isunknown(s_axi_rvalid);
  end

  // sampled on the falling core_clk edge, between the edges of both domains
  always @(negedge core_clk) begin
    for (int output_index = 0; output_index < OUTPUTS; output_index++) begin
      int edges;
      edges = output_index >= FIRST_AXI_OUTPUT ? axi_edges : core_edges;
      if (released && edges > FIRST_CHECKED_EDGE) begin
        samples[output_index]++;
        if (unknown[output_index]) begin
          if (unknown_cycles[output_index] == 0)
            first_unknown[output_index] = $realtime;
          unknown_cycles[output_index]++;
        end
      end
    end
  end

  // results
  int passed = 0;
  int failed = 0;

  task automatic report(input bit ok, input string name, input string detail);
    if (ok) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s: %s", name, detail);
    end
  endtask

  // AXI accesses
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, output logic [1:0] response,
                           output bit done);
    bit address_taken = 0;
    bit data_taken = 0;

    done = 0;
    response = 2'bxx;
    s_axi_awvalid <= 1'b1;
    s_axi_awaddr <= address;
    s_axi_wvalid <= 1'b1;
    s_axi_wdata <= data;
    s_axi_wstrb <= 4'hf;
    s_axi_bready <= 1'b1;
    for (int cycle = 0; cycle < HANDSHAKE_LIMIT && !done; cycle++) begin
      @(posedge axi_clk);
      if (s_axi_awvalid && s_axi_awready === 1'b1) begin
        address_taken = 1;
        s_axi_awvalid <= 1'b0;
      end
      if (s_axi_wvalid && s_axi_wready === 1'b1) begin
        data_taken = 1;
        s_axi_wvalid <= 1'b0;
      end
      if (address_taken && data_taken && s_axi_bvalid === 1'b1) begin
        response = s_axi_bresp;
        done = 1;
      end
    end
    s_axi_awvalid <= 1'b0;
    s_axi_wvalid <= 1'b0;
    s_axi_bready <= 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                          output bit done);
    bit address_taken = 0;

    done = 0;
    data = 'x;
    response = 2'bxx;
    s_axi_arvalid <= 1'b1;
    s_axi_araddr <= address;
    s_axi_rready <= 1'b1;
    for (int cycle = 0; cycle < HANDSHAKE_LIMIT && !done; cycle++) begin
      @(posedge axi_clk);
      if (s_axi_arvalid && s_axi_arready === 1'b1) begin
        address_taken = 1;
        s_axi_arvalid <= 1'b0;
      end
      if (address_taken && s_axi_rvalid === 1'b1) begin
        data = s_axi_rdata;
        response = s_axi_rresp;
        done = 1;
      end
    end
    s_axi_arvalid <= 1'b0;
    s_axi_rready <= 1'b0;
  endtask

  // sequence
  logic [1:0]  write_response;
  logic [31:0] read_data;
  logic [1:0]  read_response;
  bit          done;

  initial begin
    for (int output_index = 0; output_index < OUTPUTS; output_index++) begin
      samples[output_index] = 0;
      unknown_cycles[output_index] = 0;
    end

    // reset, released between edges of both clocks
    repeat (RESET_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    axi_rst_n = 1'b1;
    released = 1'b1;

    // register traffic once the AXI side is out of reset
    wait (axi_edges == 8);
    @(posedge axi_clk);
    axi_write(REG_CTRL, 32'h0000_0001, write_response, done);
    report(done && write_response === OKAY, "write CTRL",
           $sformatf("done %0d, response %b", done, write_response));

    axi_read(REG_ID, read_data, read_response, done);
    report(done && read_response === OKAY && read_data === ID_VALUE, "read ID",
           $sformatf("done %0d, response %b, data %h", done, read_response, read_data));

    axi_read(REG_CTRL, read_data, read_response, done);
    report(done && read_response === OKAY && read_data === 32'h0000_0001, "read CTRL",
           $sformatf("done %0d, response %b, data %h", done, read_response, read_data));

    // beam_ready is low for the first half, because with it high an unreset beam_valid would load 0
    // at the first edge and hide the fault
    wait (core_edges == RUN_CYCLES / 2);
    @(negedge core_clk);
    beam_ready = 1'b1;

    wait (core_edges == RUN_CYCLES);
    @(negedge core_clk);

    for (int output_index = 0; output_index < OUTPUTS; output_index++)
      report(samples[output_index] > 0 && unknown_cycles[output_index] == 0,
             {names[output_index], " known after reset"},
             $sformatf("unknown in %0d of %0d sampled cycles, first at %.3f ns", unknown_cycles[output_index],
                       samples[output_index], first_unknown[output_index]));

    // a failure ends with $stop(0), which exits with status 1 under vvp -N and prints nothing after
    // the count line
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $stop(0);
    $finish(0);
  end

endmodule
