`timescale 1ns/1ps

module bfi_mf_multiplier_tb;

  typedef struct packed {
    logic [255:0] bank_word;
    logic [7:0]   word_bank;
    logic [3:0]   shift;
    logic [255:0] replica;
    logic [63:0]  shading;
    logic [7:0]   gap;
    logic [255:0] out_row;
    logic [3:0]   level;
  } row_record;

  localparam real PERIOD_NS = 8.771;
  localparam int LATENCY = 11;
  localparam int ROW_CYCLES = 4;

  logic         core_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic         in_valid = 1'b0;
  logic [255:0] bank_word = '0;
  logic [7:0]   word_bank = '0;
  logic [1:0]   shift = '0;
  logic [255:0] replica = '0;
  logic [63:0]  shading = '0;
  logic         out_valid;
  logic [255:0] out_row;
  logic [3:0]   out_level;

  bfi_mf_multiplier dut (
    .core_clk  (core_clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (in_valid),
    .bank_word (bank_word),
    .word_bank (word_bank),
    .shift     (shift),
    .replica   (replica),
    .shading   (shading),
    .out_valid (out_valid),
    .out_row   (out_row),
    .out_level (out_level)
  );

  always #(PERIOD_NS / 2) core_clk = ~core_clk;

  row_record records[$];
  int        expected[int];
  int        edges = 0;
  int        passed = 0;
  int        failed = 0;

  task automatic report(input string message);
    failed++;
    if (failed <= 10)
      $display("cycle %0d: %s", edges, message);
  endtask

  // output check
  always @(posedge core_clk)
    edges++;

  always @(negedge core_clk) begin
    if (rst_n) begin
      if (expected.exists(edges)) begin
        automatic int index = expected[edges];
        automatic row_record row = records[index];
        expected.delete(edges);
        if (!out_valid)
          report($sformatf("row %0d: out_valid low", index));
        else if (out_row !== row.out_row || out_level !== row.level)
          report($sformatf("row %0d: got %h level %h, expected %h level %h",
                           index, out_row, out_level, row.out_row, row.level));
        else
          passed++;
      end else if (out_valid) begin
        report("out_valid without a row");
      end
    end
  end

  // stimulus
  task automatic scramble();
    bank_word = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    word_bank = 8'($urandom);
    shift = 2'($urandom);
    replica = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    shading = {$urandom, $urandom};
  endtask

  initial begin
    string                        path;
    int                           file;
    logic [$bits(row_record)-1:0] line;
    row_record                    row;

    if (!$value$plusargs("vectors=%s", path))
      path = "build/unit/vectors/mf_multiplier.hex";
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("cannot open %s", path);
      $display("0 passed, 1 failed");
      $c("std::exit(1);");
    end
    while ($fscanf(file, "%h", line) == 1)
      records.push_back(row_record'(line));
    $fclose(file);

    repeat (4) @(negedge core_clk);
    rst_n = 1'b1;
    repeat (2) @(negedge core_clk);

    foreach (records[index]) begin
      row = records[index];
      in_valid = 1'b1;
      bank_word = row.bank_word;
      word_bank = row.word_bank;
      shift = row.shift[1:0];
      replica = row.replica;
      shading = row.shading;
      scan_en = ($urandom % 8) == 0;
      expected[edges + LATENCY] = index;
      @(negedge core_clk);
      in_valid = 1'b0;
      for (int idle = 1; idle < ROW_CYCLES + row.gap; idle++) begin
        scramble();
        @(negedge core_clk);
      end
    end

    repeat (20) @(negedge core_clk);
    if (expected.size() != 0)
      report($sformatf("%0d rows never came", expected.size()));
    $display("%0d passed, %0d failed", passed, failed);

    // leave through exit() so that the summary stays the last line, ahead of the simulator's own report
    $c("std::exit(", int'(failed != 0), ");");
  end

endmodule
