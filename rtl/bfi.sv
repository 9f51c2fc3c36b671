module bfi #(
  parameter int BUTTERFLY_UNITS = 2
) (
  input  logic        core_clk,
  input  logic        axi_clk,
  input  logic        core_rst_n,
  input  logic        axi_rst_n,

  input  logic        elem_valid,
  input  logic [35:0] elem_data,

  output logic        beam_valid,
  input  logic        beam_ready,
  output logic [39:0] beam_data,

  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam int PAIRS = 2 / BUTTERFLY_UNITS;
  localparam int SOURCES = 2 * BUTTERFLY_UNITS + 4;

  assign scan_out = '0;

  // resets
  logic core_reset_n;
  logic axi_reset_n;
  logic core_reset_axi_n;

  bfi_reset_sync u_core_reset_sync (
    .clk        (core_clk),
    .rst_port_n (core_rst_n),
    .test_mode  (test_mode),
    .rst_n      (core_reset_n)
  );

  bfi_reset_sync u_axi_reset_sync (
    .clk        (axi_clk),
    .rst_port_n (axi_rst_n),
    .test_mode  (test_mode),
    .rst_n      (axi_reset_n)
  );

  bfi_reset_sync u_core_reset_axi_sync (
    .clk        (axi_clk),
    .rst_port_n (core_rst_n),
    .test_mode  (test_mode),
    .rst_n      (core_reset_axi_n)
  );

  // AXI slave
  logic        ctrl_enable;
  logic        busy;
  logic [15:0] block_count;
  logic        overrun_toggle;
  logic        tag_error_toggle;
  logic        coef_req;
  logic        coef_write;
  logic [8:0]  coef_addr;
  logic [63:0] coef_wdata;
  logic        coef_ack;
  logic        coef_ok;
  logic [63:0] coef_rdata;

  bfi_axi_regs #(
    .BUTTERFLY_UNITS (BUTTERFLY_UNITS)
  ) u_axi_regs (
    .axi_clk          (axi_clk),
    .rst_n            (axi_reset_n),
    .core_rst_axi_n   (core_reset_axi_n),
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

  // input writer
  logic         block_ready;
  logic [1:0]   block_shift;
  logic         swap;
  logic         fill_set;
  logic [3:0]   fill_men;
  logic [3:0]   fill_wen;
  logic [35:0]  fill_addr;
  logic [255:0] fill_din;
  logic [255:0] fill_mask;
  logic         overlap_men;
  logic         overlap_wen;
  logic         overlap_ren;
  logic [8:0]   overlap_addr;
  logic [63:0]  overlap_din;
  logic [63:0]  overlap_mask;
  logic [63:0]  overlap_dout;

  bfi_input_writer u_input_writer (
    .core_clk         (core_clk),
    .rst_n            (core_reset_n),
    .event_rst_n      (axi_reset_n),
    .elem_valid       (elem_valid),
    .elem_data        (elem_data),
    .enable           (ctrl_enable),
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
    .ovl_men          (overlap_men),
    .ovl_wen          (overlap_wen),
    .ovl_ren          (overlap_ren),
    .ovl_addr         (overlap_addr),
    .ovl_din          (overlap_din),
    .ovl_mask         (overlap_mask),
    .ovl_dout_q       (overlap_dout)
  );

  bfi_sram_512x64 u_overlap (
    .clk      (core_clk),
    .rst_n    (core_reset_n),
    .men      (overlap_men),
    .wen      (overlap_wen),
    .ren      (overlap_ren),
    .addr     (overlap_addr),
    .din      (overlap_din),
    .bit_mask (overlap_mask),
    .dout_q   (overlap_dout)
  );

  // scheduler
  logic [3:0]                   bank_men;
  logic [3:0]                   bank_wen;
  logic [3:0]                   bank_ren;
  logic [35:0]                  bank_addr;
  logic [4*SOURCES-1:0]         bank_source;
  logic                         coef_busy;
  logic                         engine_read;
  logic [8:0]                   engine_addr;
  logic [2:0]                   engine_target;
  logic                         replica_transfer;
  logic                         unit_valid;
  logic [3:0]                   unit_x_select;
  logic [3:0]                   unit_y_select;
  logic                         unit_within;
  logic                         unit_dit;
  logic [3:0]                   unit_shift;
  logic [BUTTERFLY_UNITS-1:0]   unit_out_valid;
  logic [BUTTERFLY_UNITS-1:0]   unit_out_pair;
  logic [4*BUTTERFLY_UNITS-1:0] unit_level;
  logic [63:0]                  unit_x_result [BUTTERFLY_UNITS];
  logic [63:0]                  unit_y_result [BUTTERFLY_UNITS];
  logic                         mf_valid;
  logic [7:0]                   mf_word_bank;
  logic [1:0]                   mf_shift;
  logic                         mf_out_valid;
  logic [255:0]                 mf_out_row;
  logic [3:0]                   mf_level;
  logic                         row_issue;
  logic [1:0]                   row_code;
  logic [3:0]                   row_beam;
  logic [9:0]                   row_exponent;
  logic                         row_last;
  logic                         row_room;
  logic                         block_done;

  bfi_scheduler #(
    .BUTTERFLY_UNITS (BUTTERFLY_UNITS)
  ) u_scheduler (
    .core_clk         (core_clk),
    .rst_n            (core_reset_n),
    .enable           (ctrl_enable),
    .block_ready      (block_ready),
    .block_shift      (block_shift),
    .coef_busy        (coef_busy),
    .swap             (swap),
    .busy             (busy),
    .block_count      (block_count),
    .bank_men         (bank_men),
    .bank_wen         (bank_wen),
    .bank_ren         (bank_ren),
    .bank_addr        (bank_addr),
    .bank_source      (bank_source),
    .coef_read        (engine_read),
    .coef_read_addr   (engine_addr),
    .coef_target      (engine_target),
    .replica_transfer (replica_transfer),
    .unit_valid       (unit_valid),
    .unit_x_select    (unit_x_select),
    .unit_y_select    (unit_y_select),
    .unit_within      (unit_within),
    .unit_dit         (unit_dit),
    .unit_shift       (unit_shift),
    .unit_out_valid   (unit_out_valid),
    .unit_out_pair    (unit_out_pair),
    .unit_level       (unit_level),
    .mf_valid         (mf_valid),
    .mf_word_bank     (mf_word_bank),
    .mf_shift         (mf_shift),
    .mf_out_valid     (mf_out_valid),
    .mf_level         (mf_level),
    .row_issue        (row_issue),
    .row_code         (row_code),
    .row_beam         (row_beam),
    .row_exponent     (row_exponent),
    .row_last         (row_last),
    .row_room         (row_room),
    .block_done       (block_done)
  );

  // coefficient memory
  logic         coef_men;
  logic         coef_wen;
  logic         coef_ren;
  logic [8:0]   coef_port_addr;
  logic [63:0]  coef_din;
  logic [63:0]  coef_word;
  logic [255:0] replica;

  bfi_coef_fetch u_coef_fetch (
    .core_clk         (core_clk),
    .rst_n            (core_reset_n),
    .coef_req         (coef_req),
    .coef_write       (coef_write),
    .coef_addr        (coef_addr),
    .coef_wdata       (coef_wdata),
    .coef_ack         (coef_ack),
    .coef_ok          (coef_ok),
    .coef_rdata       (coef_rdata),
    .engine_busy      (busy),
    .coef_busy        (coef_busy),
    .engine_read      (engine_read),
    .engine_addr      (engine_addr),
    .engine_target    (engine_target),
    .replica_transfer (replica_transfer),
    .replica          (replica),
    .port_men         (coef_men),
    .port_wen         (coef_wen),
    .port_ren         (coef_ren),
    .port_addr        (coef_port_addr),
    .port_din         (coef_din),
    .port_dout_q      (coef_word)
  );

  bfi_sram_512x64 u_coef (
    .clk      (core_clk),
    .rst_n    (core_reset_n),
    .men      (coef_men),
    .wen      (coef_wen),
    .ren      (coef_ren),
    .addr     (coef_port_addr),
    .din      (coef_din),
    .bit_mask ({64{1'b1}}),
    .dout_q   (coef_word)
  );

  // spectra banks
  // Set A is transformed while set B fills (fill_set = 1) and the other way round. Engine writes are whole
  // words, so the engine side drives an all-ones bit mask.
  logic [255:0] engine_din;
  logic [255:0] set_a_dout;
  logic [255:0] set_b_dout;
  logic [255:0] bank_word;
  logic [3:0]   set_a_men;
  logic [3:0]   set_a_wen;
  logic [3:0]   set_a_ren;
  logic [35:0]  set_a_addr;
  logic [255:0] set_a_din;
  logic [255:0] set_a_mask;
  logic [3:0]   set_b_men;
  logic [3:0]   set_b_wen;
  logic [3:0]   set_b_ren;
  logic [35:0]  set_b_addr;
  logic [255:0] set_b_din;
  logic [255:0] set_b_mask;

  // write data select, one-hot from the scheduler's port register
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      logic [63:0] word;
      word = '0;
      for (int unit = 0; unit < BUTTERFLY_UNITS; unit++) begin
        word = word | ({64{bank_source[SOURCES*bank+2*unit]}} & unit_x_result[unit]);
        word = word | ({64{bank_source[SOURCES*bank+2*unit+1]}} & unit_y_result[unit]);
      end
      for (int source = 0; source < 4; source++)
        word = word | ({64{bank_source[SOURCES*bank+2*BUTTERFLY_UNITS+source]}} & mf_out_row[64*source+:64]);
      engine_din[64*bank+:64] = word;
    end
  end

  // fill and transform select
  assign set_a_men = fill_set ? bank_men : fill_men;
  assign set_a_wen = fill_set ? bank_wen : fill_wen;
  assign set_a_ren = fill_set ? bank_ren : 4'b0000;
  assign set_a_addr = fill_set ? bank_addr : fill_addr;
  assign set_a_din = fill_set ? engine_din : fill_din;
  assign set_a_mask = fill_set ? {256{1'b1}} : fill_mask;
  assign set_b_men = fill_set ? fill_men : bank_men;
  assign set_b_wen = fill_set ? fill_wen : bank_wen;
  assign set_b_ren = fill_set ? 4'b0000 : bank_ren;
  assign set_b_addr = fill_set ? fill_addr : bank_addr;
  assign set_b_din = fill_set ? fill_din : engine_din;
  assign set_b_mask = fill_set ? fill_mask : {256{1'b1}};
  assign bank_word = fill_set ? set_a_dout : set_b_dout;

  bfi_sram_512x64 u_spectra_a0 (
    .clk      (core_clk),
    .rst_n    (core_reset_n),
    .men      (set_a_men[0]),
    .wen      (set_a_wen[0]),
    .ren      (set_a_ren[0]),
    .addr     (set_a_addr[8:0]),
    .din      (set_a_din[63:0]),
    .bit_mask (set_a_mask[63:0]),
    .dout_q   (set_a_dout[63:0])
  );

  bfi_sram_512x64 u_spectra_a1 (
    .clk      (core_clk),
    .rst_n    (core_reset_n),
    .men      (set_a_men[1]),
    .wen      (set_a_wen[1]),
    .ren      (set_a_ren[1]),
    .addr     (set_a_addr[17:9]),
    .din      (set_a_din[127:64]),
    .bit_mask (set_a_mask[127:64]),
    .dout_q   (set_a_dout[127:64])
  );

  bfi_sram_512x64 u_spectra_a2 (
    .clk      (core_clk),
    .rst_n    (core_reset_n),
    .men      (set_a_men[2]),
    .wen      (set_a_wen[2]),
    .ren      (set_a_ren[2]),
    .addr     (set_a_addr[26:18]),
    .din      (set_a_din[191:128]),
    .bit_mask (set_a_mask[191:128]),
    .dout_q   (set_a_dout[191:128])
  );

  bfi_sram_512x64 u_spectra_a3 (
    .clk      (core_clk),
    .rst_n    (core_reset_n),
    .men      (set_a_men[3]),
    .wen      (set_a_wen[3]),
    .ren      (set_a_ren[3]),
    .addr     (set_a_addr[35:27]),
    .din      (set_a_din[255:192]),
    .bit_mask (set_a_mask[255:192]),
    .dout_q   (set_a_dout[255:192])
  );

  bfi_sram_512x64 u_spectra_b0 (
    .clk      (core_clk),
    .rst_n    (core_reset_n),
    .men      (set_b_men[0]),
    .wen      (set_b_wen[0]),
    .ren      (set_b_ren[0]),
    .addr     (set_b_addr[8:0]),
    .din      (set_b_din[63:0]),
    .bit_mask (set_b_mask[63:0]),
    .dout_q   (set_b_dout[63:0])
  );

  bfi_sram_512x64 u_spectra_b1 (
    .clk      (core_clk),
    .rst_n    (core_reset_n),
    .men      (set_b_men[1]),
    .wen      (set_b_wen[1]),
    .ren      (set_b_ren[1]),
    .addr     (set_b_addr[17:9]),
    .din      (set_b_din[127:64]),
    .bit_mask (set_b_mask[127:64]),
    .dout_q   (set_b_dout[127:64])
  );

  bfi_sram_512x64 u_spectra_b2 (
    .clk      (core_clk),
    .rst_n    (core_reset_n),
    .men      (set_b_men[2]),
    .wen      (set_b_wen[2]),
    .ren      (set_b_ren[2]),
    .addr     (set_b_addr[26:18]),
    .din      (set_b_din[191:128]),
    .bit_mask (set_b_mask[191:128]),
    .dout_q   (set_b_dout[191:128])
  );

  bfi_sram_512x64 u_spectra_b3 (
    .clk      (core_clk),
    .rst_n    (core_reset_n),
    .men      (set_b_men[3]),
    .wen      (set_b_wen[3]),
    .ren      (set_b_ren[3]),
    .addr     (set_b_addr[35:27]),
    .din      (set_b_din[255:192]),
    .bit_mask (set_b_mask[255:192]),
    .dout_q   (set_b_dout[255:192])
  );

  // butterfly units
  for (genvar unit = 0; unit < BUTTERFLY_UNITS; unit++) begin : g_unit
    bfi_butterfly #(
      .PAIRS (PAIRS)
    ) u_butterfly (
      .core_clk    (core_clk),
      .rst_n       (core_reset_n),
      .scan_en     (scan_en),
      .in_valid    (unit_valid),
      .bank_word   (bank_word),
      .x_select    (unit_x_select[2*PAIRS*unit+:2*PAIRS]),
      .y_select    (unit_y_select[2*PAIRS*unit+:2*PAIRS]),
      .within_mode (unit_within),
      .dit         (unit_dit),
      .shift       (unit_shift),
      .twiddle     (coef_word),
      .out_valid   (unit_out_valid[unit]),
      .out_pair    (unit_out_pair[unit]),
      .x_result    (unit_x_result[unit]),
      .y_result    (unit_y_result[unit]),
      .out_level   (unit_level[4*unit+:4])
    );
  end

  // matched filter
  bfi_mf_multiplier u_mf_multiplier (
    .core_clk  (core_clk),
    .rst_n     (core_reset_n),
    .scan_en   (scan_en),
    .in_valid  (mf_valid),
    .bank_word (bank_word),
    .word_bank (mf_word_bank),
    .shift     (mf_shift),
    .replica   (replica),
    .shading   (coef_word),
    .out_valid (mf_out_valid),
    .out_row   (mf_out_row),
    .out_level (mf_level)
  );

  // beam output
  bfi_beam_reader u_beam_reader (
    .core_clk     (core_clk),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .row_issue    (row_issue),
    .row_code     (row_code),
    .row_beam     (row_beam),
    .row_exponent (row_exponent),
    .row_last     (row_last),
    .row_room     (row_room),
    .bank_word    (bank_word),
    .block_done   (block_done),
    .beam_valid   (beam_valid),
    .beam_data    (beam_data),
    .beam_ready   (beam_ready)
  );

endmodule
