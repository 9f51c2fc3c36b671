module bfi_scheduler #(
  parameter int BUTTERFLY_UNITS = 2,
  localparam int SOURCES = 2 * BUTTERFLY_UNITS + 4
) (
  input  logic                         core_clk,
  input  logic                         rst_n,

  input  logic                         enable,
  input  logic                         block_ready,
  input  logic [1:0]                   block_shift,
  input  logic                         coef_busy,
  output logic                         swap,
  output logic                         busy,
  output logic [15:0]                  block_count,

  output logic [3:0]                   bank_men,
  output logic [3:0]                   bank_wen,
  output logic [3:0]                   bank_ren,
  output logic [35:0]                  bank_addr,
  output logic [4*SOURCES-1:0]         bank_source,

  output logic                         coef_read,
  output logic [8:0]                   coef_read_addr,
  output logic [2:0]                   coef_target,
  output logic                         replica_transfer,

  output logic                         unit_valid,
  output logic [3:0]                   unit_x_select,
  output logic [3:0]                   unit_y_select,
  output logic                         unit_within,
  output logic                         unit_dit,
  output logic [3:0]                   unit_shift,
  input  logic [BUTTERFLY_UNITS-1:0]   unit_out_valid,
  input  logic [BUTTERFLY_UNITS-1:0]   unit_out_pair,
  input  logic [4*BUTTERFLY_UNITS-1:0] unit_level,

  output logic                         mf_valid,
  output logic [7:0]                   mf_word_bank,
  output logic [1:0]                   mf_shift,
  input  logic                         mf_out_valid,
  input  logic [3:0]                   mf_level,

  output logic                         row_issue,
  output logic [1:0]                   row_code,
  output logic [3:0]                   row_beam,
  output logic [9:0]                   row_exponent,
  output logic                         row_last,
  input  logic                         row_room,
  input  logic                         block_done
);

  localparam logic [2:0] PASS_IDLE = 3'd0;
  localparam logic [2:0] PASS_RANGE = 3'd1;
  localparam logic [2:0] PASS_FILTER = 3'd2;
  localparam logic [2:0] PASS_SPATIAL = 3'd3;
  localparam logic [2:0] PASS_INVERSE = 3'd4;
  localparam logic [2:0] PASS_OUTPUT = 3'd5;

  localparam logic [1:0] KIND_NONE = 2'd0;
  localparam logic [1:0] KIND_UNIT = 2'd1;
  localparam logic [1:0] KIND_FILTER = 2'd2;
  localparam logic [1:0] KIND_ROW = 2'd3;

  localparam logic [1:0] SCALE_BLOCK = 2'd0;
  localparam logic [1:0] SCALE_COMMON = 2'd1;
  localparam logic [1:0] SCALE_BAND = 2'd2;
  localparam logic [1:0] SCALE_SPATIAL = 2'd3;

  localparam logic [1:0] TAG_FIRST = 2'd0;
  localparam logic [1:0] TAG_SPATIAL = 2'd2;

  localparam logic [2:0] TARGET_STAGING = 3'd5;

  localparam int SINGLE = (BUTTERFLY_UNITS == 1) ? 1 : 0;
  localparam int PAIR_ONE_DEPTH = 4;
  localparam int FILTER_DEPTH = 5;

  typedef struct packed {
    logic [10:0] y_mask;
    logic [10:0] unit_mask;
    logic [10:0] hold_mask;
    logic [1:0]  y_flip;
    logic [1:0]  unit_flip;
    logic [3:0]  row_mask;
    logic [1:0]  word_mask;
    logic [2:0]  element_mask;
    logic [8:0]  coef_base;
    logic        within_mode;
    logic        dit;
    logic [1:0]  scale;
    logic [1:0]  tag;
  } stage_t;

  typedef struct packed {
    logic [1:0]  kind;
    logic [35:0] addr;
    logic [7:0]  code;
    logic [1:0]  tag;
    logic        final_slot;
  } entry_t;

  typedef struct packed {
    logic       unit;
    logic       filter;
    logic [1:0] x_bank;
    logic [1:0] y_bank;
    logic [1:0] x_bank_second;
    logic [1:0] y_bank_second;
    logic       within_mode;
    logic       dit;
    logic       member;
    logic [1:0] code;
  } control_t;

  function automatic logic [1:0] shift_of(input logic [1:0] level);
    if (level[1])
      return 2'd2;
    else if (level[0])
      return 2'd1;
    else
      return 2'd0;
  endfunction

  function automatic logic [3:0] bitrev4(input logic [3:0] value);
    return {value[0], value[1], value[2], value[3]};
  endfunction

  // stage table
  // Address bits are {e[3:0], rr[4:0], w[1:0]}. The Y word and the second unit's words differ from X0 in one
  // bit each, and the flips give the bank change that the bank function makes for that bit.
  function automatic stage_t stage_table(input logic [2:0] pass, input logic [2:0] stage, input logic member);
    stage_t entry;
    entry = '0;
    case (pass)
      PASS_RANGE: begin
        entry.scale = (stage == 3'd0) ? SCALE_BLOCK : SCALE_COMMON;
        entry.tag = TAG_FIRST;
        case (stage)
          3'd5: begin
            entry.y_mask = 11'b000_0000_0010;
            entry.unit_mask = 11'b000_0000_0100;
            entry.y_flip = 2'b10;
            entry.unit_flip = 2'b01;
            entry.word_mask = 2'b01;
            entry.coef_base = 9'd268;
          end
          3'd6: begin
            entry.y_mask = 11'b000_0000_0001;
            entry.unit_mask = 11'b000_1000_0000;
            entry.y_flip = 2'b01;
            entry.unit_flip = 2'b10;
            entry.coef_base = 9'd270;
          end
          3'd7: begin
            entry.y_mask = 11'b000_0000_0001;
            entry.unit_mask = 11'b000_0000_0010;
            entry.y_flip = 2'b01;
            entry.unit_flip = 2'b10;
            entry.coef_base = 9'd271;
            entry.within_mode = 1'b1;
          end
          default: begin
            entry.y_mask = 11'b000_0100_0000 >> stage;
            entry.unit_mask = 11'b000_1000_0000;
            entry.y_flip = 2'b01;
            entry.unit_flip = 2'b10;
            entry.row_mask = 4'b1111 >> stage;
            entry.word_mask = 2'b11;
            case (stage)
              3'd0: entry.coef_base = 9'd144;
              3'd1: entry.coef_base = 9'd208;
              3'd2: entry.coef_base = 9'd240;
              3'd3: entry.coef_base = 9'd256;
              default: entry.coef_base = 9'd264;
            endcase
          end
        endcase
      end
      PASS_SPATIAL: begin
        entry.y_mask = 11'b100_0000_0000 >> stage;
        entry.unit_mask = 11'b000_0000_0100;
        entry.y_flip = 2'b10;
        entry.unit_flip = 2'b01;
        entry.element_mask = 3'b111 >> stage;
        entry.scale = SCALE_BAND;
        entry.tag = (stage == 3'd3) ? TAG_SPATIAL : TAG_FIRST;
        case (stage)
          3'd0: entry.coef_base = 9'd272;
          3'd1: entry.coef_base = 9'd280;
          3'd2: entry.coef_base = 9'd284;
          default: entry.coef_base = 9'd286;
        endcase
      end
      default: begin
        entry.dit = 1'b1;
        entry.scale = (stage == 3'd0) ? SCALE_SPATIAL : SCALE_BAND;
        entry.tag = {1'b0, member};
        entry.hold_mask = 11'b111_0000_0000;
        case (stage)
          3'd0: begin
            entry.y_mask = 11'b000_0000_0001;
            entry.unit_mask = 11'b000_1000_0000;
            entry.y_flip = 2'b01;
            entry.unit_flip = 2'b10;
            entry.coef_base = 9'd287;
          end
          3'd1: begin
            entry.y_mask = 11'b000_0000_0010;
            entry.unit_mask = 11'b000_0000_0100;
            entry.y_flip = 2'b10;
            entry.unit_flip = 2'b01;
            entry.word_mask = 2'b01;
            entry.coef_base = 9'd288;
          end
          default: begin
            entry.y_mask = 11'b000_0000_0001 << stage;
            entry.unit_mask = 11'b000_1000_0000;
            entry.y_flip = 2'b01;
            entry.unit_flip = 2'b10;
            entry.row_mask = 4'b1111 >> (3'd6 - stage);
            entry.word_mask = 2'b11;
            entry.coef_base = 9'd286 + (9'd1 << stage);
          end
        endcase
      end
    endcase
    entry.hold_mask = entry.hold_mask | entry.y_mask | entry.unit_mask;
    return entry;
  endfunction

  // block control
  logic        busy_q;
  logic        start_pending_q;
  logic        even_q;
  logic [15:0] block_count_q;
  logic [1:0]  block_shift_q;
  logic        swap_next;
  logic        start_next;

  // The writer takes the swap in the cycle it sees it, so a word that follows the last word of a block at once
  // already goes to the other set. A coefficient access in progress holds only the engine's start, for at most
  // four cycles, so that it finishes before the engine uses the coefficient port.
  assign swap_next = !busy_q && !start_pending_q && enable && block_ready;
  assign start_next = (swap_next || start_pending_q) && enable && !coef_busy;
  assign swap = swap_next;
  assign busy = busy_q;
  assign block_count = block_count_q;

  // pass sequencing
  logic [2:0]  pass_q;
  logic [2:0]  stage_q;
  logic [1:0]  pair_q;
  logic        member_q;
  logic        first_q;
  logic        drain_q;
  logic        unit_hold_q;
  stage_t      param_q;
  logic [10:0] slot_q;

  logic [2:0]  group;
  logic [2:0]  next_pass;
  logic [2:0]  next_stage;
  logic [1:0]  next_pair;
  logic        next_member;
  logic        next_drain;
  logic [2:0]  next_group;

  assign group = {pair_q, member_q};

  always_comb begin
    next_pass = pass_q;
    next_stage = stage_q + 3'd1;
    next_pair = pair_q;
    next_member = member_q;
    next_drain = 1'b1;
    case (pass_q)
      PASS_RANGE: begin
        if (stage_q == 3'd7) begin
          next_pass = PASS_FILTER;
          next_stage = 3'd0;
        end
      end
      PASS_FILTER: begin
        next_pass = PASS_SPATIAL;
        next_stage = 3'd0;
      end
      PASS_SPATIAL: begin
        if (stage_q == 3'd3) begin
          next_pass = PASS_INVERSE;
          next_stage = 3'd0;
          next_pair = 2'd0;
          next_member = 1'b0;
        end
      end
      default: begin
        next_drain = 1'b0;
        next_member = !member_q;
        next_stage = stage_q;
        if (member_q) begin
          next_stage = stage_q + 3'd1;
          if (stage_q == 3'd6) begin
            next_stage = 3'd0;
            next_pair = pair_q + 2'd1;
            if (pair_q == 2'd3)
              next_pass = PASS_OUTPUT;
          end
        end
      end
    endcase
  end

  assign next_group = {next_pair, next_member};

  // slot words and banks
  logic        element_parity;
  logic        row_parity;
  logic [1:0]  first_bank;
  logic [35:0] slot_addr;
  logic [7:0]  slot_code;
  logic [5:0]  twiddle_index;
  logic        last_slot;
  logic [10:0] slot_fixed;
  logic [10:0] slot_next;

  assign element_parity = ^slot_q[10:7];
  assign row_parity = ^slot_q[6:2];
  assign first_bank = slot_q[1:0] ^ {element_parity, row_parity};
  assign last_slot = &(slot_q | param_q.hold_mask);

  // The held bits are forced to one before the increment, so the carry runs over them and only the free bits
  // count. The group bits of an inverse stage are held and restored.
  assign slot_fixed = slot_q & param_q.hold_mask & ~(param_q.y_mask | param_q.unit_mask);
  assign slot_next = (((slot_q | param_q.hold_mask) + 11'd1) & ~param_q.hold_mask) | slot_fixed;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      logic [1:0]  offset;
      logic        is_y;
      logic        is_second;
      logic [10:0] word;
      offset = 2'(bank) ^ first_bank;
      is_y = |(offset & param_q.y_flip);
      is_second = |(offset & param_q.unit_flip);
      word = slot_q | (is_y ? param_q.y_mask : 11'd0) | (is_second ? param_q.unit_mask : 11'd0);
      slot_addr[9*bank+:9] = word[10:2];
      slot_code[2*bank+:2] = {is_second, is_y};
    end
  end

  assign twiddle_index = {slot_q[5:2] & param_q.row_mask, slot_q[1:0] & param_q.word_mask} | {3'd0, slot_q[9:7] & param_q.element_mask};

  // matched filter rows
  // The replica register is reloaded between the last use by rr and the first use by rr + 1, four cycles in
  // which only three reads fit beside the shading reads, so word 0 goes through a staging register a row early.
  logic        filter_lead_q;
  logic        filter_rows_q;
  logic [1:0]  filter_phase_q;
  logic [8:0]  filter_row_q;
  logic [3:0]  filter_element;
  logic [4:0]  filter_rr;
  logic        filter_more;
  logic [1:0]  filter_phase_next;

  assign filter_phase_next = filter_phase_q + 2'd1;
  assign filter_element = filter_row_q[3:0];
  assign filter_rr = filter_row_q[8:4];
  assign filter_more = filter_rr != 5'd31;

  // output rows
  logic [3:0]  groups_done_q;
  logic [2:0]  read_group_q;
  logic        read_beam_q;
  logic [4:0]  read_row_q;
  logic        read_finished_q;
  logic [3:0]  read_element;
  logic        read_pending;
  logic        read_last;

  assign read_element = {read_group_q, read_beam_q};
  assign read_pending = busy_q && !read_finished_q && ({1'b0, read_group_q} < groups_done_q);
  assign read_last = (read_group_q == 3'd7) && read_beam_q && (read_row_q == 5'd23);

  // scale bookkeeping
  logic [3:0]      level_q [2];
  logic [3:0]      spatial_level_q;
  logic [3:0]      shift_q [2];
  logic [4:0]      exponent_q [2];
  logic [9:0]      group_exponent_q [8];
  logic            start_q;
  logic            start_member_q;
  logic [1:0]      start_scale_q;
  logic [2:0]      start_group_q;
  logic            start_inverse_q;
  logic            start_tag_spatial_q;
  logic [3:0]      start_level;
  logic [1:0]      start_shift_low;
  logic [1:0]      start_shift_high;

  always_comb begin
    start_level = level_q[start_member_q];
    if (start_scale_q == SCALE_SPATIAL)
      start_level = spatial_level_q;
    start_shift_low = shift_of(start_level[1:0]);
    start_shift_high = shift_of(start_level[3:2]);
    if (start_scale_q == SCALE_COMMON) begin
      start_shift_low = shift_of(start_level[1:0] | start_level[3:2]);
      start_shift_high = start_shift_low;
    end else if (start_scale_q == SCALE_BLOCK) begin
      start_shift_low = block_shift_q;
      start_shift_high = block_shift_q;
    end
  end

  // write-back pipe
  // Entries move every two cycles, at the end of each even cycle, so entry k holds the slot issued 2k+1 or
  // 2k+2 cycles ago and the three write-back delays of 9, 11 and 13 cycles leave from entries 3, 4 and 5.
  entry_t pipe_q [6];
  entry_t issue_q;

  logic   due_unit;
  logic   due_pair_one;
  logic   due_filter;
  logic   pending;

  assign due_unit = pipe_q[3].kind == KIND_UNIT;
  assign due_pair_one = (SINGLE == 1) && (pipe_q[PAIR_ONE_DEPTH].kind == KIND_UNIT);
  assign due_filter = pipe_q[FILTER_DEPTH].kind == KIND_FILTER;

  always_comb begin
    pending = 1'b0;
    for (int depth = 0; depth < 6; depth++) begin
      if (pipe_q[depth].kind == KIND_UNIT && depth <= 3 + SINGLE)
        pending = 1'b1;
      if (pipe_q[depth].kind == KIND_FILTER)
        pending = 1'b1;
    end
  end

  // issue decision, taken in the odd cycle before each issue
  logic   stage_active;
  logic   stage_go;
  logic   filter_go;
  logic   lead_go;
  logic   read_go;
  logic   slot_go;

  assign stage_active = (pass_q == PASS_RANGE) || (pass_q == PASS_SPATIAL) || (pass_q == PASS_INVERSE);
  assign stage_go = !even_q && stage_active && !unit_hold_q && !(drain_q && pending);
  assign read_go = !even_q && read_pending && row_room && (!stage_go || SINGLE == 0);
  assign lead_go = !even_q && filter_lead_q && !filter_rows_q && !unit_hold_q && filter_phase_q == 2'd3;
  assign filter_go = !even_q && filter_rows_q && filter_phase_q == 2'd3 && !(drain_q && pending);
  assign slot_go = stage_go && !read_go;

  // write-back
  entry_t             due;
  logic [3:0]         write_enable;
  logic [4*SOURCES-1:0] write_source;

  always_comb begin
    due = '0;
    if (due_filter)
      due = pipe_q[FILTER_DEPTH];
    else if (due_pair_one)
      due = pipe_q[PAIR_ONE_DEPTH];
    else if (due_unit)
      due = pipe_q[3];
  end

  always_comb begin
    write_enable = '0;
    write_source = '0;
    for (int bank = 0; bank < 4; bank++) begin
      logic second;
      logic is_y;
      int   source;
      second = due.code[2*bank+1];
      is_y = due.code[2*bank];
      source = 0;
      if (due.kind == KIND_FILTER) begin
        write_enable[bank] = 1'b1;
        source = 2 * BUTTERFLY_UNITS + int'(due.code[2*bank+:2]);
      end else if (due.kind == KIND_UNIT) begin
        if (SINGLE == 1) begin
          write_enable[bank] = second == due_pair_one;
          source = int'(is_y);
        end else begin
          write_enable[bank] = 1'b1;
          source = 2 * int'(second) + int'(is_y);
        end
      end
      if (write_enable[bank])
        write_source[SOURCES*bank+source] = 1'b1;
    end
  end

  // port register
  logic [3:0]         port_men_q;
  logic [3:0]         port_wen_q;
  logic [3:0]         port_ren_q;
  logic [35:0]        port_addr_q;
  logic [4*SOURCES-1:0] port_source_q;
  logic [1:0]         port_kind_q;
  logic [1:0]         port_tag_q;
  logic               port_final_q;
  logic               port_pair_q;

  logic [3:0]         port_men_next;
  logic [3:0]         port_wen_next;
  logic [3:0]         port_ren_next;
  logic [35:0]        port_addr_next;
  logic [4*SOURCES-1:0] port_source_next;
  logic [1:0]         port_kind_next;
  logic [1:0]         port_tag_next;
  logic               port_final_next;
  entry_t             issue_next;
  control_t           control_next;

  always_comb begin
    port_men_next = '0;
    port_wen_next = '0;
    port_ren_next = '0;
    port_addr_next = port_addr_q;
    port_source_next = '0;
    port_kind_next = KIND_NONE;
    port_tag_next = TAG_FIRST;
    port_final_next = 1'b0;
    issue_next = '0;
    control_next = '0;

    // read issue
    if (read_go) begin
      port_men_next = 4'b1111;
      port_ren_next = 4'b1111;
      port_addr_next = {4{read_element, read_row_q}};
      issue_next.kind = KIND_ROW;
    end else if (slot_go) begin
      port_men_next = 4'b1111;
      port_ren_next = 4'b1111;
      port_addr_next = slot_addr;
      issue_next.kind = KIND_UNIT;
      issue_next.code = slot_code;
      issue_next.tag = param_q.tag;
      issue_next.final_slot = (pass_q == PASS_INVERSE) && (stage_q == 3'd6) && last_slot;
      control_next.unit = 1'b1;
      control_next.x_bank = first_bank;
      control_next.y_bank = first_bank ^ param_q.y_flip;
      control_next.x_bank_second = first_bank ^ param_q.unit_flip;
      control_next.y_bank_second = first_bank ^ param_q.y_flip ^ param_q.unit_flip;
      control_next.within_mode = param_q.within_mode;
      control_next.dit = param_q.dit;
      control_next.member = param_q.tag[0];
    end else if (filter_go) begin
      port_men_next = 4'b1111;
      port_ren_next = 4'b1111;
      port_addr_next = {4{filter_element, filter_rr}};
      issue_next.kind = KIND_FILTER;
      issue_next.tag = TAG_FIRST;
      control_next.filter = 1'b1;
      control_next.code = {^filter_element, ^filter_rr};
      for (int bank = 0; bank < 4; bank++)
        issue_next.code[2*bank+:2] = 2'(bank) ^ control_next.code;
    end

    // write-back
    if (even_q) begin
      port_men_next = write_enable;
      port_wen_next = write_enable;
      port_source_next = write_source;
      port_kind_next = due.kind;
      port_tag_next = due.tag;
      if (due.kind != KIND_NONE)
        port_addr_next = due.addr;
      if (SINGLE == 1)
        port_final_next = due_pair_one && due.final_slot;
      else
        port_final_next = due.final_slot;
    end
  end

  assign bank_men = port_men_q;
  assign bank_wen = port_wen_q;
  assign bank_ren = port_ren_q;
  assign bank_addr = port_addr_q;
  assign bank_source = port_source_q;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      port_men_q <= '0;
      port_wen_q <= '0;
      port_ren_q <= '0;
      port_addr_q <= '0;
      port_source_q <= '0;
      port_kind_q <= KIND_NONE;
      port_tag_q <= TAG_FIRST;
      port_final_q <= 1'b0;
      port_pair_q <= 1'b0;
      issue_q <= '0;
    end else begin
      port_men_q <= port_men_next;
      port_wen_q <= port_wen_next;
      port_ren_q <= port_ren_next;
      port_addr_q <= port_addr_next;
      port_source_q <= port_source_next;
      port_kind_q <= port_kind_next;
      port_tag_q <= port_tag_next;
      port_final_q <= port_final_next;
      port_pair_q <= even_q && due_pair_one && !due_filter;
      issue_q <= issue_next;
    end
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int depth = 0; depth < 6; depth++)
        pipe_q[depth] <= '0;
    end else if (even_q) begin
      pipe_q[0] <= issue_q;
      pipe_q[0].addr <= port_addr_q;
      for (int depth = 1; depth < 6; depth++)
        pipe_q[depth] <= pipe_q[depth-1];
    end
  end

  // unit and filter controls, cycles 1 and 2
  control_t control_q [3];

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int depth = 0; depth < 3; depth++)
        control_q[depth] <= '0;
    end else begin
      control_q[0] <= control_next;
      control_q[1] <= control_q[0];
      control_q[2] <= control_q[1];
    end
  end

  assign unit_valid = control_q[2].unit;
  assign unit_x_select = {control_q[2].x_bank_second, control_q[2].x_bank};
  assign unit_y_select = {control_q[2].y_bank_second, control_q[2].y_bank};
  assign unit_within = control_q[2].within_mode;
  assign unit_dit = control_q[2].dit;
  assign unit_shift = shift_q[control_q[2].member];
  assign mf_valid = control_q[2].filter;
  assign mf_shift = shift_q[0][1:0];

  always_comb begin
    for (int word = 0; word < 4; word++)
      mf_word_bank[2*word+:2] = 2'(word) ^ control_q[2].code;
  end

  // coefficient reads, registered with the issue
  logic       coef_read_next;
  logic [8:0] coef_addr_next;
  logic [2:0] coef_target_next;
  logic       replica_transfer_next;

  always_comb begin
    coef_read_next = 1'b0;
    coef_addr_next = coef_read_addr;
    coef_target_next = '0;
    replica_transfer_next = 1'b0;
    if (slot_go) begin
      coef_read_next = 1'b1;
      coef_addr_next = param_q.coef_base + 9'(twiddle_index);
    end else if (lead_go || (filter_lead_q && !filter_rows_q && filter_phase_q != 2'd3)) begin
      coef_read_next = 1'b1;
      coef_addr_next = {7'd0, filter_phase_next};
      coef_target_next = {1'b0, filter_phase_next} + 3'd1;
    end else if (filter_go) begin
      coef_read_next = 1'b1;
      coef_addr_next = 9'd128 + 9'(filter_element);
      replica_transfer_next = filter_element == 4'd15 && filter_more;
    end else if (filter_rows_q && filter_phase_q != 2'd3 && filter_more) begin
      if (filter_element == 4'd14 && filter_phase_q == 2'd0) begin
        coef_read_next = 1'b1;
        coef_addr_next = {2'b00, filter_rr + 5'd1, 2'b00};
        coef_target_next = TARGET_STAGING;
      end else if (filter_element == 4'd15) begin
        coef_read_next = 1'b1;
        coef_addr_next = {2'b00, filter_rr + 5'd1, filter_phase_next};
        coef_target_next = {1'b0, filter_phase_next} + 3'd1;
      end
    end
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_read <= 1'b0;
      coef_read_addr <= '0;
      coef_target <= '0;
      replica_transfer <= 1'b0;
    end else begin
      coef_read <= coef_read_next;
      coef_read_addr <= coef_addr_next;
      coef_target <= coef_target_next;
      replica_transfer <= replica_transfer_next;
    end
  end

  // sequencing
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
      start_pending_q <= 1'b0;
      even_q <= 1'b0;
      block_count_q <= '0;
      block_shift_q <= '0;
      pass_q <= PASS_IDLE;
      stage_q <= '0;
      pair_q <= '0;
      member_q <= 1'b0;
      first_q <= 1'b0;
      drain_q <= 1'b0;
      unit_hold_q <= 1'b0;
      param_q <= '0;
      slot_q <= '0;
      filter_lead_q <= 1'b0;
      filter_rows_q <= 1'b0;
      filter_phase_q <= '0;
      filter_row_q <= '0;
      groups_done_q <= '0;
      read_group_q <= '0;
      read_beam_q <= 1'b0;
      read_row_q <= '0;
      read_finished_q <= 1'b0;
      start_q <= 1'b0;
      start_member_q <= 1'b0;
      start_scale_q <= '0;
      start_group_q <= '0;
      start_inverse_q <= 1'b0;
      start_tag_spatial_q <= 1'b0;
    end else begin
      even_q <= !even_q;
      start_q <= 1'b0;
      unit_hold_q <= unit_hold_q && even_q;

      // set swap and engine start
      start_pending_q <= (swap_next || start_pending_q) && enable && coef_busy;
      if (start_next) begin
        busy_q <= 1'b1;
        even_q <= 1'b0;
        block_shift_q <= block_shift;
        pass_q <= PASS_RANGE;
        stage_q <= 3'd0;
        first_q <= 1'b1;
        drain_q <= 1'b0;
        param_q <= stage_table(PASS_RANGE, 3'd0, 1'b0);
        slot_q <= '0;
        groups_done_q <= '0;
        read_group_q <= '0;
        read_beam_q <= 1'b0;
        read_row_q <= '0;
        read_finished_q <= 1'b0;
      end

      // butterfly slots
      if (slot_go) begin
        unit_hold_q <= SINGLE == 1;
        first_q <= 1'b0;
        drain_q <= 1'b0;
        if (first_q) begin
          start_q <= 1'b1;
          start_member_q <= param_q.tag[0];
          start_scale_q <= param_q.scale;
          start_group_q <= group;
          start_inverse_q <= pass_q == PASS_INVERSE;
          start_tag_spatial_q <= param_q.tag == TAG_SPATIAL;
        end
        slot_q <= slot_next;
        if (last_slot) begin
          pass_q <= next_pass;
          stage_q <= next_stage;
          pair_q <= next_pair;
          member_q <= next_member;
          first_q <= 1'b1;
          drain_q <= next_drain;
          param_q <= stage_table(next_pass, next_stage, next_member);
          slot_q <= {next_group, 8'd0};
          if (next_pass != PASS_INVERSE)
            slot_q <= '0;
          filter_lead_q <= next_pass == PASS_FILTER;
          filter_phase_q <= 2'd3;
          filter_row_q <= '0;
        end
      end

      // matched filter lead-in and rows
      if (lead_go) begin
        filter_phase_q <= 2'd0;
      end else if (filter_lead_q && !filter_rows_q && filter_phase_q != 2'd3) begin
        filter_phase_q <= filter_phase_next;
        if (filter_phase_q == 2'd2) begin
          filter_rows_q <= 1'b1;
          filter_lead_q <= 1'b0;
        end
      end else if (filter_rows_q) begin
        if (filter_go) begin
          filter_phase_q <= 2'd0;
          drain_q <= 1'b0;
          first_q <= 1'b0;
          if (first_q) begin
            start_q <= 1'b1;
            start_member_q <= 1'b0;
            start_scale_q <= SCALE_COMMON;
            start_group_q <= '0;
            start_inverse_q <= 1'b0;
            start_tag_spatial_q <= 1'b0;
          end
        end else if (filter_phase_q != 2'd3) begin
          filter_phase_q <= filter_phase_next;
          if (filter_phase_q == 2'd2) begin
            filter_row_q <= filter_row_q + 9'd1;
            if (filter_row_q == 9'd511) begin
              filter_rows_q <= 1'b0;
              pass_q <= next_pass;
              stage_q <= next_stage;
              first_q <= 1'b1;
              drain_q <= 1'b1;
              param_q <= stage_table(next_pass, next_stage, 1'b0);
              slot_q <= '0;
            end
          end
        end
      end

      // output rows
      if (read_go) begin
        read_row_q <= read_row_q + 5'd1;
        if (read_row_q == 5'd23) begin
          read_row_q <= '0;
          read_beam_q <= !read_beam_q;
          if (read_beam_q)
            read_group_q <= read_group_q + 3'd1;
        end
        if (read_last)
          read_finished_q <= 1'b1;
      end
      if (port_final_q && !even_q)
        groups_done_q <= groups_done_q + 4'd1;

      // end of block
      if (block_done) begin
        busy_q <= 1'b0;
        pass_q <= PASS_IDLE;
        block_count_q <= block_count_q + 16'd1;
      end
    end
  end

  // levels, shifts and exponents
  logic [3:0] write_level;

  always_comb begin
    write_level = '0;
    if (port_kind_q == KIND_FILTER)
      write_level = mf_level;
    else
      for (int unit = 0; unit < BUTTERFLY_UNITS; unit++)
        write_level = write_level | unit_level[4*unit+:4];
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      level_q[0] <= '0;
      level_q[1] <= '0;
      spatial_level_q <= '0;
      shift_q[0] <= '0;
      shift_q[1] <= '0;
      exponent_q[0] <= '0;
      exponent_q[1] <= '0;
      for (int index = 0; index < 8; index++)
        group_exponent_q[index] <= '0;
    end else begin
      if (start_next) begin
        exponent_q[0] <= 5'd1;
        exponent_q[1] <= 5'd1;
      end

      // accumulate peaks as results are written back
      if (!even_q && port_kind_q != KIND_NONE) begin
        if (port_tag_q == TAG_SPATIAL)
          spatial_level_q <= spatial_level_q | write_level;
        else
          level_q[port_tag_q[0]] <= level_q[port_tag_q[0]] | write_level;
      end

      // new stage: take its shift, restart its peak
      if (start_q) begin
        shift_q[start_member_q] <= {start_shift_high, start_shift_low};
        level_q[start_member_q] <= '0;
        if (start_tag_spatial_q)
          spatial_level_q <= '0;
        if (start_inverse_q) begin
          if (start_scale_q == SCALE_SPATIAL) begin
            group_exponent_q[start_group_q][4:0] <= exponent_q[0] + 5'(start_shift_low);
            group_exponent_q[start_group_q][9:5] <= exponent_q[1] + 5'(start_shift_high);
          end else begin
            group_exponent_q[start_group_q][4:0] <= group_exponent_q[start_group_q][4:0] + 5'(start_shift_low);
            group_exponent_q[start_group_q][9:5] <= group_exponent_q[start_group_q][9:5] + 5'(start_shift_high);
          end
        end else begin
          exponent_q[0] <= exponent_q[0] + 5'(start_shift_low);
          exponent_q[1] <= exponent_q[1] + 5'(start_shift_high);
        end
      end
    end
  end

  // reader requests, valid with the issue
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      row_issue <= 1'b0;
      row_code <= '0;
      row_beam <= '0;
      row_exponent <= '0;
      row_last <= 1'b0;
    end else begin
      row_issue <= read_go;
      if (read_go) begin
        row_code <= {^read_element, ^read_row_q};
        row_beam <= bitrev4(read_element);
        row_exponent <= group_exponent_q[read_group_q];
        row_last <= read_last;
      end
    end
  end

  // bank conflicts
  always_ff @(posedge core_clk) begin
    if (rst_n && slot_go) begin
      assert (param_q.y_flip != param_q.unit_flip && ^param_q.y_flip && ^param_q.unit_flip)
        else $error("bank conflict: slot words of pass %0d stage %0d share a bank", pass_q, stage_q);
    end
    if (rst_n && even_q) begin
      assert (32'(due_unit) + 32'(due_pair_one) + 32'(due_filter) <= 1)
        else $error("bank conflict: two write-backs due in one cycle");
    end
    if (rst_n) begin
      assert ((port_wen_q & port_ren_q) == 4'b0000)
        else $error("bank conflict: read and write on one bank in one cycle");
    end
  end

  // coefficient read rate
  always_ff @(posedge core_clk) begin
    if (rst_n && stage_active) begin
      assert (!(coef_read_next && coef_read))
        else $error("coefficient port: reads in consecutive cycles during pass %0d", pass_q);
    end
  end

  // write-back timing
  always_ff @(posedge core_clk) begin
    if (rst_n) begin
      for (int unit = 0; unit < BUTTERFLY_UNITS; unit++) begin
        assert (unit_out_valid[unit] == (port_kind_q == KIND_UNIT && !even_q))
          else $error("write-back: unit %0d result does not meet its write-back", unit);
        if (unit_out_valid[unit])
          assert (unit_out_pair[unit] == port_pair_q)
            else $error("write-back: unit %0d returns the wrong pair", unit);
      end
      assert (mf_out_valid == (port_kind_q == KIND_FILTER && !even_q))
        else $error("write-back: filter row does not meet its write-back");
    end
    if (rst_n && !even_q && (port_ren_next != 4'b0000)) begin
      for (int depth = 0; depth < 6; depth++) begin
        for (int bank = 0; bank < 4; bank++) begin
          logic in_flight;
          in_flight = (pipe_q[depth].kind == KIND_FILTER) || (pipe_q[depth].kind == KIND_UNIT && depth <= 3 + SINGLE);
          if (SINGLE == 1 && pipe_q[depth].kind == KIND_UNIT && depth == PAIR_ONE_DEPTH)
            in_flight = pipe_q[depth].code[2*bank+1];
          assert (!(in_flight && pipe_q[depth].addr[9*bank+:9] == port_addr_next[9*bank+:9]))
            else $error("write-back: read of bank %0d row %0d while its write-back is in flight", bank, port_addr_next[9*bank+:9]);
        end
      end
    end
  end

endmodule
