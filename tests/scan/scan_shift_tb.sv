`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int AXI_CHAIN = 7;
  localparam int MAX_LENGTH = 4096;
  localparam time PERIOD = 40ns;

  // ports
  logic        core_clk;
  logic        axi_clk;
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
  logic        scan_en = 1'b1;
  logic        test_mode = 1'b1;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  bfi dut (.*);

  // clocks in phase, each can be held low
  logic tick = 1'b0;
  logic core_run = 1'b1;
  logic axi_run = 1'b1;

  always #(PERIOD / 2) tick = ~tick;

  assign core_clk = tick & core_run;
  assign axi_clk = tick & axi_run;

  // results
  int passed = 0;
  int failed = 0;
  int length [CHAINS];
  bit pattern [CHAINS][MAX_LENGTH];
  bit core_shift [CHAINS];
  bit axi_shift [CHAINS];

  task automatic check(input bit ok, input string name);
    if (ok) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s", name);
    end
  endtask

  // scan_out is sampled before the rising edge, so a bit driven in cycle t
  // leaves a chain of n flops in cycle t + n
  task automatic cycle(input logic [7:0] in, output logic [7:0] out);
    out = scan_out;
    scan_in = in;
    @(posedge tick);
    @(negedge tick);
  endtask

  task automatic flush(input int cycles);
    logic [7:0] out;
    repeat (cycles) cycle('0, out);
  endtask

  // one marker in, and every output compared with it, delayed by the chain length
  task automatic marker(input int window, output bit shifts [CHAINS]);
    logic [7:0] out;
    for (int chain = 0; chain < CHAINS; chain++) shifts[chain] = length[chain] > 0;
    for (int t = 0; t <= window; t++) begin
      cycle(t == 0 ? '1 : '0, out);
      for (int chain = 0; chain < CHAINS; chain++)
        if (out[chain] !== (t == length[chain])) shifts[chain] = 1'b0;
    end
  endtask

  int longest;
  int total;
  int flops;
  int seed;
  logic [7:0] out;
  logic [7:0] in;

  initial begin
    if (!$value$plusargs("flops=%d", flops)) flops = -1;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));

    // shift mode, resets pulsed and released
    repeat (5) @(negedge tick);
    core_rst_n = 1'b1;
    axi_rst_n = 1'b1;
    repeat (2) @(negedge tick);

    // chain lengths
    flush(MAX_LENGTH);
    for (int chain = 0; chain < CHAINS; chain++) length[chain] = -1;
    for (int t = 0; t <= MAX_LENGTH; t++) begin
      automatic bit waiting = 1'b0;
      cycle(t == 0 ? '1 : '0, out);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (length[chain] < 0 && out[chain] === 1'b1) length[chain] = t;
        if (length[chain] < 0) waiting = 1'b1;
      end
      if (!waiting) break;
    end
    longest = 0;
    total = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] > 0) begin
        $display("chain %0d: %0d flops", chain, length[chain]);
        total += length[chain];
        if (length[chain] > longest) longest = length[chain];
      end else if (length[chain] == 0) begin
        $display("chain %0d: scan_out[%0d] was 1 before the marker went in", chain, chain);
      end else begin
        $display("chain %0d: no marker within %0d cycles", chain, MAX_LENGTH);
      end
      check(length[chain] > 0, $sformatf("chain %0d length", chain));
    end
    $display("chains hold %0d flops, the netlist has %0d scan flops", total, flops);
    check(total == flops, "every scan flop on a chain");

    // random pattern shifted twice through, all chains at once
    for (int chain = 0; chain < CHAINS; chain++)
      for (int bit_index = 0; bit_index < MAX_LENGTH; bit_index++)
        pattern[chain][bit_index] = 1'($urandom);
    begin
      automatic int mismatches [CHAINS] = '{default: 0};
      for (int t = 0; t < 3 * longest; t++) begin
        for (int chain = 0; chain < CHAINS; chain++)
          in[chain] = length[chain] > 0 && t < 2 * length[chain] ? pattern[chain][t % length[chain]] : 1'b0;
        cycle(in, out);
        for (int chain = 0; chain < CHAINS; chain++) begin
          if (length[chain] <= 0 || t < length[chain] || t >= 3 * length[chain]) continue;
          if (out[chain] !== logic'(pattern[chain][(t - length[chain]) % length[chain]])) mismatches[chain]++;
        end
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (length[chain] > 0)
          $display("chain %0d: %0d of %0d bits differ", chain, mismatches[chain], 2 * length[chain]);
        check(length[chain] > 0 && mismatches[chain] == 0, $sformatf("chain %0d pattern", chain));
      end
    end

    // each clock alone, since a chain that mixes clocks passes the marker on neither
    axi_run = 1'b0;
    flush(longest);
    marker(longest, core_shift);
    axi_run = 1'b1;
    core_run = 1'b0;
    flush(longest);
    marker(longest, axi_shift);
    core_run = 1'b1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic bit expected_axi = chain == AXI_CHAIN;
      automatic string clock = core_shift[chain] && !axi_shift[chain] ? "core_clk"
                   : axi_shift[chain] && !core_shift[chain] ? "axi_clk" : "no single clock";
      $display("chain %0d: shifts on %s", chain, clock);
      check(core_shift[chain] != axi_shift[chain] && axi_shift[chain] == expected_axi,
            $sformatf("chain %0d clock", chain));
    end

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
