`timescale 1ns/1ps

module bfi_butterfly_tb #(
  parameter int PAIRS = 1
);

  typedef struct packed {
    logic [255:0]     bank_word;
    logic [3:0]       x_select;
    logic [3:0]       y_select;
    logic [3:0]       mode;
    logic [3:0]       shift;
    logic [63:0]      twiddle;
    logic [7:0]       gap;
    logic [1:0][63:0] x_result;
    logic [1:0][63:0] y_result;
    logic [1:0][3:0]  level;
  } slot_record;

  typedef struct {
    int record;
    int pair;
  } expectation;

  localparam real PERIOD_NS = 8.771;
  localparam int FIRST_LATENCY = 7;

  logic               core_clk = 1'b0;
  logic               rst_n = 1'b0;
  logic               scan_en = 1'b0;
  logic               in_valid = 1'b0;
  logic [255:0]       bank_word = '0;
  logic [2*PAIRS-1:0] x_select = '0;
  logic [2*PAIRS-1:0] y_select = '0;
  logic               within_mode = 1'b0;
  logic               dit = 1'b0;
  logic [3:0]         shift = '0;
  logic [63:0]        twiddle = '0;
  logic               out_valid;
  logic               out_pair;
  logic [63:0]        x_result;
  logic [63:0]        y_result;
  logic [3:0]         out_level;

  bfi_butterfly #(
    .PAIRS (PAIRS)
  ) dut (
    .core_clk    (core_clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .in_valid    (in_valid),
    .bank_word   (bank_word),
    .x_select    (x_select),
    .y_select    (y_select),
    .within_mode (within_mode),
    .dit         (dit),
    .shift       (shift),
    .twiddle     (twiddle),
    .out_valid   (out_valid),
    .out_pair    (out_pair),
    .x_result    (x_result),
    .y_result    (y_result),
    .out_level   (out_level)
  );

  always #(PERIOD_NS / 2) core_clk = ~core_clk;

  slot_record records[$];
  expectation expected[int];
  int         edges = 0;
  int         passed = 0;
  int         failed = 0;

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
        automatic expectation item = expected[edges];
        automatic slot_record slot = records[item.record];
        expected.delete(edges);
        if (!out_valid)
          report($sformatf("slot %0d pair %0d: out_valid low", item.record, item.pair));
        else if (out_pair != item.pair[0] || x_result !== slot.x_result[item.pair] ||
                 y_result !== slot.y_result[item.pair] || out_level !== slot.level[item.pair])
          report($sformatf("slot %0d pair %0d: got %h %h level %h pair %0d, expected %h %h level %h",
                           item.record, item.pair, x_result, y_result, out_level, out_pair,
                           slot.x_result[item.pair], slot.y_result[item.pair], slot.level[item.pair]));
        else
          passed++;
      end else if (out_valid) begin
        report("out_valid without a slot");
      end
    end
  end

  // stimulus
  task automatic scramble();
    bank_word = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    x_select = (2*PAIRS)'($urandom);
    y_select = (2*PAIRS)'($urandom);
    within_mode = 1'($urandom);
    dit = 1'($urandom);
    shift = 4'($urandom);
    twiddle = {$urandom, $urandom};
  endtask

  initial begin
    string                         path;
    int                            file;
    logic [$bits(slot_record)-1:0] line;
    slot_record                    slot;

    if (!$value$plusargs("vectors=%s", path))
      path = "build/unit/vectors/butterfly.hex";
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("cannot open %s", path);
      $display("0 passed, 1 failed");
      $c("std::exit(1);");
    end
    while ($fscanf(file, "%h", line) == 1)
      records.push_back(slot_record'(line));
    $fclose(file);

    repeat (4) @(negedge core_clk);
    rst_n = 1'b1;
    repeat (2) @(negedge core_clk);

    foreach (records[index]) begin
      slot = records[index];
      in_valid = 1'b1;
      bank_word = slot.bank_word;
      x_select = slot.x_select[2*PAIRS-1:0];
      y_select = slot.y_select[2*PAIRS-1:0];
      within_mode = slot.mode[0];
      dit = slot.mode[1];
      shift = slot.shift;
      twiddle = slot.twiddle;
      scan_en = ($urandom % 8) == 0;
      for (int pair = 0; pair < PAIRS; pair++) begin
        automatic expectation item;
        item.record = index;
        item.pair = pair;
        expected[edges + FIRST_LATENCY + 2 * pair] = item;
      end
      @(negedge core_clk);
      in_valid = 1'b0;
      for (int idle = 1; idle < 2 * PAIRS + slot.gap; idle++) begin
        scramble();
        @(negedge core_clk);
      end
    end

    repeat (20) @(negedge core_clk);
    if (expected.size() != 0)
      report($sformatf("%0d results never came", expected.size()));
    $display("%0d passed, %0d failed", passed, failed);

    // leave through exit() so that the summary stays the last line, ahead of the simulator's own report
    $c("std::exit(", int'(failed != 0), ");");
  end

endmodule
