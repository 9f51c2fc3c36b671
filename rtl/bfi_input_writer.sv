module bfi_input_writer (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         event_rst_n,

  input  logic         elem_valid,
  input  logic [35:0]  elem_data,

  input  logic         enable,
  input  logic         swap,
  output logic         block_ready,
  output logic [1:0]   block_shift,
  output logic         fill_set,
  output logic         overrun_toggle,
  output logic         tag_error_toggle,

  output logic [3:0]   fill_men,
  output logic [3:0]   fill_wen,
  output logic [35:0]  fill_addr,
  output logic [255:0] fill_din,
  output logic [255:0] fill_mask,

  output logic         ovl_men,
  output logic         ovl_wen,
  output logic         ovl_ren,
  output logic [8:0]   ovl_addr,
  output logic [63:0]  ovl_din,
  output logic [63:0]  ovl_mask,
  input  logic [63:0]  ovl_dout_q
);

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_SYNC,
    STATE_FILLING,
    STATE_COMPLETE
  } state_t;

  localparam logic [7:0] FIRST_NEW_POSITION = 8'd64;

  // element port register
  logic        word_valid;
  logic [3:0]  word_tag;
  logic [31:0] word_sample;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_tag <= '0;
      word_sample <= '0;
    end else begin
      word_valid <= elem_valid;
      word_tag <= elem_data[35:32];
      word_sample <= elem_data[31:0];
    end
  end

  // bits 14 and 13 of m(x) over I and Q
  logic [1:0] word_peak;

  assign word_peak[1] = (word_sample[14] ^ word_sample[15]) | (word_sample[30] ^ word_sample[31]);
  assign word_peak[0] = (word_sample[13] ^ word_sample[15]) | (word_sample[29] ^ word_sample[31]);

  // stream state
  state_t     state;
  logic [3:0] element;
  logic [7:0] position;
  logic       overrun_pending;
  logic [1:0] block_peak;
  logic [1:0] overlap_peak;
  logic       tag_error_flipped;
  logic       overrun_flipped;

  state_t     state_next;
  logic [3:0] element_next;
  logic [7:0] position_next;
  logic       overrun_pending_next;
  logic [1:0] block_peak_next;
  logic [1:0] overlap_peak_next;
  logic       store;
  logic [3:0] store_element;
  logic [7:0] store_position;
  logic       block_done;
  logic       restart;
  logic       carry_overlap;
  logic       overrun_event;
  logic       tag_error_event;

  always_comb begin
    state_next = state;
    element_next = element;
    position_next = position;
    overrun_pending_next = overrun_pending;
    block_peak_next = block_peak;
    overlap_peak_next = overlap_peak;
    store = 1'b0;
    store_element = element;
    store_position = position;
    block_done = 1'b0;
    restart = 1'b0;
    carry_overlap = 1'b0;
    overrun_event = 1'b0;
    tag_error_event = 1'b0;

    // a swap is taken first, and a word in the same cycle belongs to the next block
    if (swap && state == STATE_COMPLETE) begin
      overrun_pending_next = 1'b0;
      if (overrun_pending) begin
        state_next = STATE_SYNC;
        restart = 1'b1;
      end else begin
        state_next = STATE_FILLING;
        carry_overlap = 1'b1;
        block_peak_next = overlap_peak;
        overlap_peak_next = '0;
      end
    end

    if (state == STATE_IDLE) begin
      state_next = STATE_SYNC;
      restart = 1'b1;
    end

    // state_next is sync, filling or complete here
    if (word_valid) begin
      if (state_next == STATE_SYNC) begin
        store = (word_tag == 4'd0);
        store_element = 4'd0;
        store_position = FIRST_NEW_POSITION;
      end else if (state_next == STATE_FILLING) begin
        store = 1'b1;
        if (word_tag != element) begin
          tag_error_event = 1'b1;
          restart = 1'b1;
          carry_overlap = 1'b0;
          store = (word_tag == 4'd0);
          store_element = 4'd0;
          store_position = FIRST_NEW_POSITION;
        end
      end else begin
        overrun_event = 1'b1;
        overrun_pending_next = 1'b1;
      end
    end

    if (restart) begin
      state_next = STATE_SYNC;
      block_peak_next = '0;
      overlap_peak_next = '0;
    end

    if (store) begin
      state_next = STATE_FILLING;
      block_peak_next = block_peak_next | word_peak;
      if (store_position[7:6] == 2'b11) begin
        overlap_peak_next = overlap_peak_next | word_peak;
      end
      element_next = store_element + 4'd1;
      position_next = store_position;
      if (store_element == 4'd15) begin
        position_next = store_position + 8'd1;
      end
      if (store_element == 4'd15 && store_position == 8'd255) begin
        block_done = 1'b1;
        state_next = STATE_COMPLETE;
        position_next = FIRST_NEW_POSITION;
      end
    end

    // clearing CTRL.ENABLE drops the partial or waiting block at once
    if (!enable) begin
      state_next = STATE_IDLE;
      overrun_pending_next = 1'b0;
      store = 1'b0;
      block_done = 1'b0;
      restart = 1'b0;
      carry_overlap = 1'b0;
      overrun_event = 1'b0;
      tag_error_event = 1'b0;
    end
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      element <= '0;
      position <= FIRST_NEW_POSITION;
      overrun_pending <= 1'b0;
      block_peak <= '0;
      overlap_peak <= '0;
      block_shift <= '0;
      fill_set <= 1'b0;
      tag_error_flipped <= 1'b0;
      overrun_flipped <= 1'b0;
    end else begin
      state <= state_next;
      element <= element_next;
      position <= position_next;
      overrun_pending <= overrun_pending_next;
      block_peak <= block_peak_next;
      overlap_peak <= overlap_peak_next;

      if (block_done) begin
        block_shift <= block_peak_next[1] ? 2'd2 : (block_peak_next[0] ? 2'd1 : 2'd0);
      end

      if (swap) begin
        fill_set <= !fill_set;
      end

      // a second flip in the next cycle could fall between two axi_clk edges,
      // so back-to-back events of one kind give one flip
      overrun_flipped <= overrun_event && !overrun_flipped;
      tag_error_flipped <= tag_error_event && !tag_error_flipped;
    end
  end

  // event toggles
  // They are cleared by the AXI reset, with the STATUS bits that they set, and not by the core reset, so that
  // the event of a word taken just before a core reset still reaches STATUS and the reset itself is no event.
  always_ff @(posedge core_clk or negedge event_rst_n) begin
    if (!event_rst_n) begin
      overrun_toggle <= 1'b0;
      tag_error_toggle <= 1'b0;
    end else begin
      if (overrun_event && !overrun_flipped) begin
        overrun_toggle <= !overrun_toggle;
      end
      if (tag_error_event && !tag_error_flipped) begin
        tag_error_toggle <= !tag_error_toggle;
      end
    end
  end

  assign block_ready = (state == STATE_COMPLETE);

  // bank of a sample
  logic [1:0] store_bank;
  logic       save;

  assign store_bank = store_position[2:1] ^ {^store_element, ^store_position[7:3]};
  assign save = store && (store_position[7:6] == 2'b11);

  // write registers, filled below
  logic        sample_write;
  logic [1:0]  sample_bank;
  logic [8:0]  sample_addr;
  logic        sample_half;
  logic [31:0] sample_value;
  logic        restore_write;
  logic [1:0]  restore_bank;
  logic [8:0]  restore_addr;
  logic [63:0] restore_value;

  // restore of positions 0 to 63
  // words come from u_overlap, or are zeros after a restart. At most two
  // words are read ahead. A word that waits while a sample write holds its
  // bank goes to buffer_head, and a second one stays in ovl_dout_q, which
  // holds its value because no read is issued while two words wait.
  logic        restore_busy;
  logic        restore_zero;
  logic [8:0]  restore_index;
  logic [9:0]  read_index;
  logic [1:0]  reads_in_flight;
  logic [2:0]  read_stage;
  logic [63:0] buffer_head;
  logic [1:0]  buffer_count;

  logic        candidate_valid;
  logic [63:0] candidate_word;
  logic [1:0]  candidate_bank;
  logic        restore_now;
  logic        read_now;
  logic        consumed;
  logic        pop;
  logic        arrival;

  assign arrival = read_stage[2];
  assign candidate_valid = restore_busy && (restore_zero || buffer_count != 2'd0 || arrival);
  assign candidate_word = restore_zero ? 64'd0 : ((buffer_count != 2'd0) ? buffer_head : ovl_dout_q);
  assign candidate_bank = restore_index[1:0] ^ {^restore_index[8:5], ^restore_index[4:2]};

  // Sample writes have priority on a bank. The port takes a clash between the
  // two write registers, and the blocked restore word is held and written in the
  // next cycle, so that the restore never waits on this cycle's sample decode.
  logic restore_blocked;
  logic restore_start;
  logic restore_start_zero;

  assign restore_blocked = restore_write && sample_write && sample_bank == restore_bank;
  assign restore_now = candidate_valid && !restore_blocked;
  assign consumed = restore_now && !restore_zero;
  assign pop = consumed && buffer_count != 2'd0;
  assign read_now = restore_busy && !restore_zero && !read_index[9] && (reads_in_flight != 2'd2 || consumed) && !save;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      restore_start <= 1'b0;
      restore_start_zero <= 1'b0;
      restore_busy <= 1'b0;
      restore_zero <= 1'b0;
      restore_index <= '0;
      read_index <= '0;
      reads_in_flight <= '0;
      read_stage <= '0;
      buffer_head <= '0;
      buffer_count <= '0;
    end else begin
      // a restore starts in the cycle after its swap or restart
      restore_start <= restart || carry_overlap;
      restore_start_zero <= restart;
      if (restore_start || !enable) begin
        restore_busy <= restore_start;
        restore_zero <= restore_start_zero;
        restore_index <= '0;
        read_index <= '0;
        reads_in_flight <= '0;
        read_stage <= '0;
        buffer_count <= '0;
      end else begin
        if (restore_now) begin
          restore_index <= restore_index + 9'd1;
          if (restore_index == 9'd511) begin
            restore_busy <= 1'b0;
          end
        end

        if (read_now) begin
          read_index <= read_index + 10'd1;
        end

        reads_in_flight <= reads_in_flight + {1'b0, read_now} - {1'b0, consumed};
        read_stage <= {read_stage[1:0], read_now};

        if ((arrival && buffer_count == 2'd0 && !consumed) || (pop && (arrival || buffer_count == 2'd2))) begin
          buffer_head <= ovl_dout_q;
        end

        buffer_count <= buffer_count + {1'b0, arrival && !(consumed && buffer_count == 2'd0)} - {1'b0, pop};
      end
    end
  end

  // write registers

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_write <= 1'b0;
      sample_bank <= '0;
      sample_addr <= '0;
      sample_half <= 1'b0;
      sample_value <= '0;
      restore_write <= 1'b0;
      restore_bank <= '0;
      restore_addr <= '0;
      restore_value <= '0;
      ovl_men <= 1'b0;
      ovl_wen <= 1'b0;
      ovl_ren <= 1'b0;
      ovl_addr <= '0;
    end else begin
      sample_write <= store;
      sample_bank <= store_bank;
      sample_addr <= {store_element, store_position[7:3]};
      sample_half <= store_position[0];
      sample_value <= word_sample;

      if (restore_start || !enable) begin
        restore_write <= 1'b0;
      end else if (!restore_blocked) begin
        restore_write <= restore_now;
        restore_bank <= candidate_bank;
        restore_addr <= {restore_index[8:5], 2'b00, restore_index[4:2]};
        restore_value <= candidate_word;
      end

      ovl_men <= save || read_now;
      ovl_wen <= save;
      ovl_ren <= read_now;
      ovl_addr <= save ? {store_element, store_position[5:1]} : read_index[8:0];
    end
  end

  logic [63:0] sample_mask;

  assign sample_mask = sample_half ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};
  assign ovl_din = {sample_value, sample_value};
  assign ovl_mask = sample_mask;

  // bank ports of the filling set
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      if (sample_write && sample_bank == 2'(bank)) begin
        fill_men[bank] = 1'b1;
        fill_addr[9*bank +: 9] = sample_addr;
        fill_din[64*bank +: 64] = {sample_value, sample_value};
        fill_mask[64*bank +: 64] = sample_mask;
      end else begin
        fill_men[bank] = restore_write && restore_bank == 2'(bank);
        fill_addr[9*bank +: 9] = restore_addr;
        fill_din[64*bank +: 64] = restore_value;
        fill_mask[64*bank +: 64] = {64{1'b1}};
      end
    end
  end

  assign fill_wen = fill_men;

  // checks
  always_ff @(posedge core_clk) begin
    if (rst_n) begin
      assert (!(ovl_wen && ovl_ren))
        else $error("bfi_input_writer: u_overlap read and write in one cycle");
      assert (!swap || state == STATE_COMPLETE)
        else $error("bfi_input_writer: swap without a waiting block");
      assert (!(save && restore_busy && !restore_zero))
        else $error("bfi_input_writer: overlap saved before the restore has read it");
      assert (!(block_done && restore_busy))
        else $error("bfi_input_writer: block complete before its restore");
      assert (!(arrival && buffer_count == 2'd2))
        else $error("bfi_input_writer: restore word arrived with the buffer full");
    end
  end

endmodule
