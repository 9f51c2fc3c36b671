module bfi_axi_regs #(
  parameter int BUTTERFLY_UNITS = 2
) (
  input  logic        axi_clk,
  input  logic        rst_n,
  input  logic        core_rst_axi_n,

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

  output logic        ctrl_enable,
  input  logic        busy,
  input  logic [15:0] block_count,
  input  logic        overrun_toggle,
  input  logic        tag_error_toggle,

  output logic        coef_req,
  output logic        coef_write,
  output logic [8:0]  coef_addr,
  output logic [63:0] coef_wdata,
  input  logic        coef_ack,
  input  logic        coef_ok,
  input  logic [63:0] coef_rdata
);

  localparam logic [9:0] WORD_ID            = 10'd0;
  localparam logic [9:0] WORD_CTRL          = 10'd1;
  localparam logic [9:0] WORD_STATUS        = 10'd2;
  localparam logic [9:0] WORD_BLOCK_COUNT   = 10'd3;
  localparam logic [9:0] WORD_COEF_ADDR     = 10'd4;
  localparam logic [9:0] WORD_COEF_WDATA_LO = 10'd5;
  localparam logic [9:0] WORD_COEF_WDATA_HI = 10'd6;
  localparam logic [9:0] WORD_COEF_RDATA_LO = 10'd7;
  localparam logic [9:0] WORD_COEF_RDATA_HI = 10'd8;
  localparam logic [9:0] WORD_CONFIG        = 10'd9;

  localparam logic [31:0] ID_VALUE = 32'h4246_4901;

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  function automatic logic [31:0] apply_strobe(
    input logic [31:0] old_value,
    input logic [31:0] new_value,
    input logic [3:0]  strobe
  );
    logic [31:0] merged;
    for (int i = 0; i < 4; i++) begin
      merged[8*i +: 8] = strobe[i] ? new_value[8*i +: 8] : old_value[8*i +: 8];
    end
    return merged;
  endfunction

  // held requests
  logic        write_addr_held;
  logic        write_data_held;
  logic [9:0]  write_word;
  logic [31:0] write_data;
  logic [3:0]  write_strb;
  logic        write_core_reset;
  logic        read_addr_held;
  logic [9:0]  read_word;
  logic        read_core_reset;

  // registers
  logic        overrun_flag;
  logic        tag_error_flag;
  logic [8:0]  coef_address;
  logic [31:0] coef_wdata_lo;
  logic [31:0] coef_wdata_hi;
  logic [31:0] coef_rdata_hi;

  logic [2:0]  overrun_history;
  logic [2:0]  tag_error_history;

  logic aw_fire;
  logic w_fire;
  logic ar_fire;
  logic core_in_reset;

  assign aw_fire = s_axi_awvalid && s_axi_awready;
  assign w_fire = s_axi_wvalid && s_axi_wready;
  assign ar_fire = s_axi_arvalid && s_axi_arready;
  assign core_in_reset = !core_rst_axi_n;

  // access decisions
  logic write_pending;
  logic write_is_coef;
  logic read_is_coef;
  logic coef_port_free;
  logic coef_read_active;
  logic coef_done;
  logic register_write_go;
  logic coef_write_go;
  logic register_read_go;
  logic coef_read_go;

  assign write_pending = write_addr_held && write_data_held && !(coef_req && coef_write);
  assign write_is_coef = (write_word == WORD_COEF_WDATA_HI) && !write_core_reset;
  assign read_is_coef = (read_word == WORD_COEF_RDATA_LO) && !read_core_reset;
  assign coef_port_free = !coef_req && !coef_ack;
  assign coef_read_active = coef_req && !coef_write;
  assign coef_done = coef_req && coef_ack;

  // a write waits for a coefficient read in flight, because both can move COEF_ADDR
  assign register_write_go = write_pending && !write_is_coef && !coef_read_active;
  assign coef_write_go = write_pending && write_is_coef && !coef_read_active && coef_port_free;

  // a coefficient read waits for every pending write, so a write that completes
  // with it is carried out first
  assign register_read_go = read_addr_held && !read_is_coef;
  assign coef_read_go = read_addr_held && read_is_coef && coef_port_free && !write_pending;

  // toggle events from the core
  always_ff @(posedge axi_clk or negedge rst_n) begin
    if (!rst_n) begin
      overrun_history <= '0;
      tag_error_history <= '0;
    end else begin
      overrun_history <= {overrun_history[1:0], overrun_toggle};
      tag_error_history <= {tag_error_history[1:0], tag_error_toggle};
    end
  end

  logic overrun_event;
  logic tag_error_event;

  assign overrun_event = overrun_history[2] != overrun_history[1];
  assign tag_error_event = tag_error_history[2] != tag_error_history[1];

  // read data
  logic [31:0] read_value;
  logic        read_mapped;

  always_comb begin
    read_value = '0;
    read_mapped = 1'b1;
    case (read_word)
      WORD_ID:            read_value = ID_VALUE;
      WORD_CTRL:          read_value = {31'd0, ctrl_enable};
      WORD_STATUS:        read_value = {28'd0, core_in_reset, tag_error_flag, overrun_flag, busy};
      WORD_BLOCK_COUNT:   read_value = {16'd0, block_count};
      WORD_COEF_ADDR:     read_value = {23'd0, coef_address};
      WORD_COEF_WDATA_LO: read_value = coef_wdata_lo;
      WORD_COEF_WDATA_HI: read_value = coef_wdata_hi;
      WORD_COEF_RDATA_LO: read_value = '0;
      WORD_COEF_RDATA_HI: read_value = coef_rdata_hi;
      WORD_CONFIG:        read_value = 32'(BUTTERFLY_UNITS);
      default:            read_mapped = 1'b0;
    endcase
  end

  logic        write_mapped;
  logic [31:0] coef_address_written;

  assign write_mapped = (write_word <= WORD_CONFIG);
  assign coef_address_written = apply_strobe({23'd0, coef_address}, write_data, write_strb);

  // write channel
  always_ff @(posedge axi_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_addr_held <= 1'b0;
      write_data_held <= 1'b0;
      write_word <= '0;
      write_data <= '0;
      write_strb <= '0;
      write_core_reset <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_bresp <= RESP_OKAY;
    end else begin
      if (aw_fire) begin
        write_addr_held <= 1'b1;
        write_word <= s_axi_awaddr[11:2];
      end

      if (w_fire) begin
        write_data_held <= 1'b1;
        write_data <= s_axi_wdata;
        write_strb <= s_axi_wstrb;
      end

      // STATUS.CORE_RESET at the edge where the request completes
      if (!(write_addr_held && write_data_held)) begin
        write_core_reset <= core_in_reset;
      end

      if (s_axi_bvalid && s_axi_bready) begin
        s_axi_bvalid <= 1'b0;
      end

      if (register_write_go) begin
        write_addr_held <= 1'b0;
        write_data_held <= 1'b0;
        s_axi_bvalid <= 1'b1;
        s_axi_bresp <= (write_mapped && !(write_word == WORD_COEF_WDATA_HI)) ? RESP_OKAY : RESP_SLVERR;
      end

      if (coef_done && coef_write) begin
        write_addr_held <= 1'b0;
        write_data_held <= 1'b0;
        s_axi_bvalid <= 1'b1;
        s_axi_bresp <= coef_ok ? RESP_OKAY : RESP_SLVERR;
      end
    end
  end

  // read channel
  always_ff @(posedge axi_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_addr_held <= 1'b0;
      read_word <= '0;
      read_core_reset <= 1'b0;
      s_axi_rvalid <= 1'b0;
      s_axi_rdata <= '0;
      s_axi_rresp <= RESP_OKAY;
    end else begin
      if (ar_fire) begin
        read_addr_held <= 1'b1;
        read_word <= s_axi_araddr[11:2];
      end

      if (!read_addr_held) begin
        read_core_reset <= core_in_reset;
      end

      if (s_axi_rvalid && s_axi_rready) begin
        s_axi_rvalid <= 1'b0;
      end

      if (register_read_go) begin
        read_addr_held <= 1'b0;
        s_axi_rvalid <= 1'b1;
        s_axi_rdata <= read_value;
        s_axi_rresp <= (read_mapped && !(read_word == WORD_COEF_RDATA_LO)) ? RESP_OKAY : RESP_SLVERR;
      end

      if (coef_done && !coef_write) begin
        read_addr_held <= 1'b0;
        s_axi_rvalid <= 1'b1;
        s_axi_rdata <= coef_ok ? coef_rdata[31:0] : 32'd0;
        s_axi_rresp <= coef_ok ? RESP_OKAY : RESP_SLVERR;
      end
    end
  end

  // readies follow the held state of the next cycle
  always_ff @(posedge axi_clk or negedge rst_n) begin
    if (!rst_n) begin
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_arready <= 1'b0;
    end else begin
      s_axi_awready <= !(write_addr_held || aw_fire) && !(s_axi_bvalid && !s_axi_bready);
      s_axi_wready <= !(write_data_held || w_fire) && !(s_axi_bvalid && !s_axi_bready);
      s_axi_arready <= !(read_addr_held || ar_fire) && !(s_axi_rvalid && !s_axi_rready);
    end
  end

  // coefficient request, four-phase with the core
  always_ff @(posedge axi_clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_req <= 1'b0;
      coef_write <= 1'b0;
    end else begin
      if (coef_write_go) begin
        coef_req <= 1'b1;
        coef_write <= 1'b1;
      end else if (coef_read_go) begin
        coef_req <= 1'b1;
        coef_write <= 1'b0;
      end else if (coef_done) begin
        coef_req <= 1'b0;
      end
    end
  end

  assign coef_addr = coef_address;
  assign coef_wdata = {apply_strobe(coef_wdata_hi, write_data, write_strb), coef_wdata_lo};

  // control, status and coefficient registers
  always_ff @(posedge axi_clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_enable <= 1'b0;
      overrun_flag <= 1'b0;
      tag_error_flag <= 1'b0;
      coef_address <= '0;
      coef_wdata_lo <= '0;
      coef_wdata_hi <= '0;
      coef_rdata_hi <= '0;
    end else begin
      if (register_write_go && write_word == WORD_CTRL && write_strb[0]) begin
        ctrl_enable <= write_data[0];
      end

      if (register_write_go && write_word == WORD_STATUS && write_strb[0]) begin
        if (write_data[1]) begin
          overrun_flag <= 1'b0;
        end
        if (write_data[2]) begin
          tag_error_flag <= 1'b0;
        end
      end

      // an event wins over a clear in the same cycle
      if (overrun_event) begin
        overrun_flag <= 1'b1;
      end
      if (tag_error_event) begin
        tag_error_flag <= 1'b1;
      end

      if (register_write_go && write_word == WORD_COEF_ADDR) begin
        coef_address <= coef_address_written[8:0];
      end

      if (register_write_go && write_word == WORD_COEF_WDATA_LO) begin
        coef_wdata_lo <= apply_strobe(coef_wdata_lo, write_data, write_strb);
      end

      if (coef_done && coef_ok) begin
        coef_address <= coef_address + 9'd1;
      end

      if (coef_done && coef_ok && coef_write) begin
        coef_wdata_hi <= coef_wdata[63:32];
      end

      if (coef_done && coef_ok && !coef_write) begin
        coef_rdata_hi <= coef_rdata[63:32];
      end
    end
  end

  // request fields must hold until the core answers
  logic        waiting_before;
  logic        write_before;
  logic [8:0]  addr_before;
  logic [63:0] wdata_before;

  always_ff @(posedge axi_clk) begin
    waiting_before <= rst_n && coef_req && !coef_ack;
    write_before <= coef_write;
    addr_before <= coef_addr;
    wdata_before <= coef_wdata;
  end

  always_ff @(posedge axi_clk) begin
    if (rst_n && waiting_before && coef_req) begin
      assert (coef_addr == addr_before && coef_write == write_before && (!coef_write || coef_wdata == wdata_before))
        else $error("bfi_axi_regs: coefficient request changed before its answer");
    end
  end

endmodule
