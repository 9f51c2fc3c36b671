module bfi_coef_fetch (
  input  logic         core_clk,
  input  logic         rst_n,

  input  logic         coef_req,
  input  logic         coef_write,
  input  logic [8:0]   coef_addr,
  input  logic [63:0]  coef_wdata,
  output logic         coef_ack,
  output logic         coef_ok,
  output logic [63:0]  coef_rdata,

  input  logic         engine_busy,
  output logic         coef_busy,
  input  logic         engine_read,
  input  logic [8:0]   engine_addr,
  input  logic [2:0]   engine_target,
  input  logic         replica_transfer,
  output logic [255:0] replica,

  output logic         port_men,
  output logic         port_wen,
  output logic         port_ren,
  output logic [8:0]   port_addr,
  output logic [63:0]  port_din,
  input  logic [63:0]  port_dout_q
);

  localparam logic [2:0] STATE_IDLE = 3'd0;
  localparam logic [2:0] STATE_ACCESS = 3'd1;
  localparam logic [2:0] STATE_READ = 3'd2;
  localparam logic [2:0] STATE_CAPTURE = 3'd3;
  localparam logic [2:0] STATE_ANSWER = 3'd4;

  localparam logic [2:0] TARGET_STAGING = 3'd5;

  logic [2:0]  state_q;
  logic        ack_q;
  logic        ok_q;
  logic [63:0] rdata_q;
  logic        request;
  logic        grant;

  // A request is decided in the cycle it is first seen. The scheduler holds the engine's start while it is
  // pending, so an idle engine cannot start between the decision and the access.
  assign request = coef_req && !ack_q && state_q == STATE_IDLE;
  assign grant = request && !engine_busy;
  assign coef_busy = request || (state_q != STATE_IDLE && state_q != STATE_ANSWER);

  // While the core is in reset every request is answered at once, with ok low.
  assign coef_ack = rst_n ? ack_q : coef_req;
  assign coef_ok = ok_q;
  assign coef_rdata = rdata_q;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= STATE_IDLE;
      ack_q <= 1'b0;
      ok_q <= 1'b0;
      rdata_q <= '0;
    end else begin
      case (state_q)
        STATE_IDLE: begin
          if (grant) begin
            state_q <= STATE_ACCESS;
          end else if (request) begin
            state_q <= STATE_ANSWER;
            ack_q <= 1'b1;
            ok_q <= 1'b0;
          end
        end
        STATE_ACCESS: begin
          state_q <= STATE_READ;
        end
        STATE_READ: begin
          state_q <= STATE_CAPTURE;
        end
        STATE_CAPTURE: begin
          state_q <= STATE_ANSWER;
          ack_q <= 1'b1;
          ok_q <= 1'b1;
          if (!coef_write)
            rdata_q <= port_dout_q;
        end
        default: begin
          if (!coef_req) begin
            state_q <= STATE_IDLE;
            ack_q <= 1'b0;
            ok_q <= 1'b0;
          end
        end
      endcase
    end
  end

  // port
  // The engine request arrives from the scheduler's issue register. An AXI access has its own register and
  // takes the port only while the engine is idle, so the select in front of the macro is one flop.
  logic        access_q;
  logic        access_write_q;
  logic [8:0]  access_addr_q;
  logic [63:0] access_data_q;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      access_q <= 1'b0;
      access_write_q <= 1'b0;
      access_addr_q <= '0;
      access_data_q <= '0;
    end else begin
      access_q <= grant;
      access_write_q <= grant && coef_write;
      if (grant) begin
        access_addr_q <= coef_addr;
        access_data_q <= coef_wdata;
      end
    end
  end

  assign port_men = access_q || engine_read;
  assign port_wen = access_write_q;
  assign port_ren = (access_q && !access_write_q) || engine_read;
  assign port_addr = access_q ? access_addr_q : engine_addr;
  assign port_din = access_data_q;

  // replica words for the matched filter
  // Each read names the register that takes its word from the capture flops two cycles later.
  logic [2:0]  target_q [2];
  logic [1:0]  transfer_q;
  logic [63:0] staging_q;
  logic [63:0] replica_q [4];

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      target_q[0] <= '0;
      target_q[1] <= '0;
      transfer_q <= '0;
    end else begin
      target_q[0] <= engine_read ? engine_target : 3'd0;
      target_q[1] <= target_q[0];
      transfer_q <= {transfer_q[0], engine_read && replica_transfer};
    end
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      staging_q <= '0;
      for (int word = 0; word < 4; word++)
        replica_q[word] <= '0;
    end else begin
      if (target_q[1] == TARGET_STAGING)
        staging_q <= port_dout_q;
      for (int word = 0; word < 4; word++) begin
        if (target_q[1] == 3'(word + 1))
          replica_q[word] <= port_dout_q;
      end
      if (transfer_q[1])
        replica_q[0] <= staging_q;
    end
  end

  assign replica = {replica_q[3], replica_q[2], replica_q[1], replica_q[0]};

  // port sharing
  always_ff @(posedge core_clk) begin
    if (rst_n) begin
      assert (!(engine_read && access_q))
        else $error("coefficient port: engine read during an AXI access");
    end
  end

endmodule
