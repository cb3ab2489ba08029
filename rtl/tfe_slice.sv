// Sense slice

module tfe_slice
  import tfe_pkg::*;
(
  // ADC bus
  input  logic adc_clk,
  input  logic adc_rst_n,
  input  logic [47:0] adc_data,
  input  logic adc_valid,

  // Core clock and reset
  input  logic core_clk,
  input  logic core_rst_n,

  // Slot control
  input  logic slot_start,
  input  logic [1:0] slot_kind,
  input  logic [4:0] slot_line,
  input  logic [7:0] slot_length,
  input  logic slot_commit,
  input  logic slot_cancel,

  // Node update
  input  logic update_start,
  input  logic [3:0] update_pair,
  input  logic update_seed,

  // Configuration writes
  input  logic cfg_write,
  input  logic [2:0] cfg_addr,
  input  logic [15:0] cfg_data,

  // SRAM readback
  input  logic rb_req,
  input  logic [1:0] rb_bank,
  input  logic [8:0] rb_addr,
  output logic rb_valid,
  output logic [31:0] rb_data,

  // Deltas
  output logic delta_valid,
  output logic [4:0] delta_line,
  output logic [3:0] delta_channel,
  output logic [15:0] delta_data,

  // Local pen peak
  output logic pen_valid,
  output logic [15:0] pen_peak,
  output logic [3:0] pen_channel,
  output logic [15:0] pen_left,
  output logic [15:0] pen_right,
  output logic [15:0] pen_first,
  output logic [15:0] pen_last,

  // Slot status
  output logic status_done,
  output logic status_error,

  // Test
  input  logic scan_en,
  input  logic test_mode,
  input  logic [SLICE_CHAINS-1:0] scan_in,
  output logic [SLICE_CHAINS-1:0] scan_out
);

  // Pen latency
  // The slice takes 10 core cycles from the adc_clk edge that writes the last
  // word of a listen slot to pen_valid. The write pointer synchronizer takes
  // core edges 1 and 2 and the FIFO read register edge 3. The pen I and pen Q
  // products follow at edges 4 and 5, and the last pen accumulate at edge 6.
  // The magnitude of the word's four channels takes edges 7 and 8. The peak
  // search registers the strongest lane of the last group at edge 9 and merges
  // it into the pen output registers at edge 10, where pen_valid and
  // status_done rise.

  localparam int COMMIT_LAST = CHANNELS + BEATS;
  localparam int COMMIT_LAST_SELECT = CHANNELS + BEATS - 1;
  localparam int COMMIT_RAW_FIRST = BEATS + 1;
  localparam logic [1:0] LAST_BEAT = 2'(BEATS - 1);

  // Domain resets
  logic core_reset_n;
  logic adc_reset_n;

  tfe_reset_sync u_core_reset_sync (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_reset_n)
  );

  tfe_reset_sync u_adc_reset_sync (
    .clk(adc_clk),
    .rst_n(adc_rst_n),
    .test_mode(test_mode),
    .rst_n_out(adc_reset_n)
  );

  // Input registers
  logic slot_start_q;
  logic [1:0] slot_kind_q;
  logic [4:0] slot_line_q;
  logic [7:0] slot_length_q;
  logic slot_commit_q;
  logic slot_cancel_q;
  logic update_start_q;
  logic [3:0] update_pair_q;
  logic update_seed_q;
  logic cfg_write_q;
  logic [2:0] cfg_addr_q;
  logic [15:0] cfg_data_q;
  logic rb_req_q;
  logic [1:0] rb_bank_q;
  logic [8:0] rb_addr_q;

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      slot_start_q <= 1'b0;
      slot_kind_q <= '0;
      slot_line_q <= '0;
      slot_length_q <= '0;
      slot_commit_q <= 1'b0;
      slot_cancel_q <= 1'b0;
      update_start_q <= 1'b0;
      update_pair_q <= '0;
      update_seed_q <= 1'b0;
      cfg_write_q <= 1'b0;
      cfg_addr_q <= '0;
      cfg_data_q <= '0;
      rb_req_q <= 1'b0;
      rb_bank_q <= '0;
      rb_addr_q <= '0;
    end else begin
      slot_start_q <= slot_start;
      slot_kind_q <= slot_kind;
      slot_line_q <= slot_line;
      slot_length_q <= slot_length;
      slot_commit_q <= slot_commit;
      slot_cancel_q <= slot_cancel;
      update_start_q <= update_start;
      update_pair_q <= update_pair;
      update_seed_q <= update_seed;
      cfg_write_q <= cfg_write;
      cfg_addr_q <= cfg_addr;
      cfg_data_q <= cfg_data;
      rb_req_q <= rb_req;
      rb_bank_q <= rb_bank;
      rb_addr_q <= rb_addr;
    end
  end

  // Configuration registers
  logic [15:0] touch_step;
  logic [15:0] pen_step;
  logic [3:0] magnitude_shift;
  logic [3:0] iir_shift;
  logic [3:0] xtalk_shift;
  logic [15:0] touch_threshold;
  logic [15:0] lms_threshold;

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      touch_step <= '0;
      pen_step <= '0;
      magnitude_shift <= '0;
      iir_shift <= 4'd4;
      xtalk_shift <= 4'd12;
      touch_threshold <= 16'hffff;
      lms_threshold <= 16'hffff;
    end else if (cfg_write_q) begin
      case (cfg_addr_q)
        CFG_TOUCH_FREQ: touch_step <= cfg_data_q;
        CFG_PEN_FREQ: pen_step <= cfg_data_q;
        CFG_MAG_SHIFT: magnitude_shift <= cfg_data_q[3:0];
        CFG_FILTER: begin
          iir_shift <= cfg_data_q[3:0];
          xtalk_shift <= cfg_data_q[11:8];
        end
        CFG_TOUCH_THRESHOLD: touch_threshold <= cfg_data_q;
        CFG_LMS_THRESHOLD: lms_threshold <= cfg_data_q;
        default: begin
        end
      endcase
    end
  end

  // Sample FIFO
  logic adc_ready;
  logic read_valid;
  logic read_first;
  logic [1:0] read_beat;
  logic [47:0] read_data;

  tfe_sample_fifo u_fifo (
    .adc_clk(adc_clk),
    .adc_rst_n(adc_reset_n),
    .adc_data(adc_data),
    .adc_valid(adc_valid),
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .adc_ready(adc_ready),
    .read_valid(read_valid),
    .read_first(read_first),
    .read_beat(read_beat),
    .read_data(read_data)
  );

  // Slot control
  localparam logic [1:0] STATE_IDLE = 2'd0;
  localparam logic [1:0] STATE_WAIT = 2'd1;
  localparam logic [1:0] STATE_COLLECT = 2'd2;

  logic [1:0] slot_state;
  logic active_touch;
  logic active_listen;
  logic [4:0] active_line;
  logic [7:0] active_length;
  logic [3:0] active_shift;
  logic [7:0] set_index;
  logic set_open;

  logic flush;
  logic words_lost;
  logic set_broken;
  logic slot_error;
  logic pipeline_flush;
  logic accept;
  logic set_end;
  logic last_set;
  logic slot_end;

  assign flush = slot_start_q | slot_cancel_q;
  assign words_lost = !adc_ready && (slot_state != STATE_IDLE);
  assign set_broken = read_valid && read_first && set_open && (slot_state == STATE_COLLECT);
  assign slot_error = !flush && (words_lost || set_broken);
  assign pipeline_flush = flush | slot_error;

  // Discard words outside a slot and before the first word with first set
  assign accept = read_valid && !flush && !words_lost
                  && (((slot_state == STATE_WAIT) && read_first) || ((slot_state == STATE_COLLECT) && !set_broken));
  assign set_end = (read_beat == LAST_BEAT);
  assign last_set = (set_index == active_length - 8'd1);
  assign slot_end = accept && set_end && last_set;

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      slot_state <= STATE_IDLE;
      active_touch <= 1'b0;
      active_listen <= 1'b0;
      active_line <= '0;
      active_length <= '0;
      active_shift <= '0;
      set_index <= '0;
      set_open <= 1'b0;
    end else if (slot_start_q) begin
      slot_state <= STATE_WAIT;
      active_touch <= (slot_kind_q == SLOT_TOUCH);
      active_listen <= (slot_kind_q == SLOT_LISTEN);
      active_line <= slot_line_q;
      active_length <= slot_length_q;
      active_shift <= magnitude_shift;
      set_index <= '0;
      set_open <= 1'b0;
    end else if (slot_cancel_q || slot_error) begin
      slot_state <= STATE_IDLE;
    end else if (accept) begin
      slot_state <= slot_end ? STATE_IDLE : STATE_COLLECT;
      set_open <= !set_end;
      if (set_end) begin
        set_index <= set_index + 8'd1;
      end
    end
  end

  // Hold the tags of the word in the mixer
  logic [1:0] word_beat;
  logic word_first_set;
  logic word_last_set;

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      word_beat <= '0;
      word_first_set <= 1'b0;
      word_last_set <= 1'b0;
    end else if (accept) begin
      word_beat <= read_beat;
      word_first_set <= (set_index == 8'd0);
      word_last_set <= last_set;
    end
  end

  // NCO and mixer
  logic signed [TRIG_WIDTH-1:0] carrier;
  logic [1:0] carrier_select;
  logic mixer_busy;
  logic mixer_kept;
  logic [1:0] mixer_step;
  logic mixer_last_step;
  logic product_valid;
  logic [1:0] product_step;
  logic signed [SAMPLE_WIDTH+4:0] product_low [4];
  logic signed [SAMPLE_WIDTH+4:0] product_high [4];

  tfe_nco u_nco (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .restart(slot_start_q),
    .advance(mixer_last_step && mixer_kept && (word_beat == LAST_BEAT)),
    .touch_step(touch_step),
    .pen_step(pen_step),
    .select(carrier_select),
    .carrier(carrier)
  );

  tfe_mixer u_mixer (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .flush(pipeline_flush),
    .start(read_valid),
    .keep(accept),
    .touch(active_touch),
    .samples(read_data),
    .carrier(carrier),
    .carrier_select(carrier_select),
    .busy(mixer_busy),
    .kept(mixer_kept),
    .step(mixer_step),
    .last_step(mixer_last_step),
    .product_valid(product_valid),
    .product_step(product_step),
    .product_low(product_low),
    .product_high(product_high)
  );

  // Sequence commits and updates
  // An update waits for a running commit and starts in the cycle after it
  // ends. A commit waits for a running burst.
  logic commit_pending;
  logic commit_wanted;
  logic commit_go;
  logic commit_active;
  logic [4:0] commit_count;
  logic [4:0] commit_count_next;
  logic update_pending;
  logic update_go;
  logic update_busy;
  logic [3:0] update_pair_hold;
  logic update_seed_hold;
  logic memory_free;

  assign commit_wanted = slot_commit_q | commit_pending;
  assign commit_go = commit_wanted && !commit_active && !update_busy;
  assign update_go = update_pending && !commit_wanted && !commit_active && !update_busy;
  assign memory_free = !commit_wanted && !commit_active && !update_pending && !update_busy;
  assign commit_count_next = commit_go ? 5'd0 : commit_count + 5'd1;

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      commit_pending <= 1'b0;
      commit_active <= 1'b0;
      commit_count <= '0;
      update_pending <= 1'b0;
      update_pair_hold <= '0;
      update_seed_hold <= 1'b0;
    end else begin
      commit_pending <= commit_wanted && !commit_go;
      if (commit_go) begin
        commit_active <= 1'b1;
      end else if (commit_count == 5'(COMMIT_LAST)) begin
        commit_active <= 1'b0;
      end
      if (commit_go) begin
        commit_count <= '0;
      end else if (commit_active) begin
        commit_count <= commit_count + 5'd1;
      end
      update_pending <= update_start_q || (update_pending && !update_go);
      if (update_start_q) begin
        update_pair_hold <= update_pair_q;
        update_seed_hold <= update_seed_q;
      end
    end
  end

  // Schedule the commit
  // The pen groups go first. Each touch group is then held for four cycles
  // while its channels are written to the raw bank one by one. The last
  // write reaches the bank in the cycle after the commit ends.
  logic commit_select_load;
  logic commit_select_touch;
  logic [1:0] commit_select_beat;
  logic pen_write;
  logic [1:0] pen_write_beat;
  logic raw_commit;
  logic [3:0] raw_commit_channel;

  assign commit_select_load = commit_go || (commit_active && (commit_count < 5'(COMMIT_LAST_SELECT)));
  assign commit_select_touch = (commit_count_next >= 5'(BEATS));
  assign commit_select_beat = commit_select_touch ? 2'((commit_count_next - 5'(BEATS)) >> 2) : commit_count_next[1:0];

  assign pen_write = commit_active && (commit_count >= 5'd2) && (commit_count < 5'(BEATS + 2));
  assign pen_write_beat = 2'(commit_count - 5'd2);
  assign raw_commit = commit_active && (commit_count >= 5'(COMMIT_RAW_FIRST));
  assign raw_commit_channel = 4'(commit_count - 5'(COMMIT_RAW_FIRST));

  // Accumulator group select, one-hot
  // Touch products are skipped outside touch slots, so in a listen slot the
  // select stays on the word's pen group and the magnitude reads it there.
  logic [2*BEATS-1:0] group_select;
  logic [1:0] mixer_beat;

  assign mixer_beat = accept ? read_beat : word_beat;

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      group_select <= '0;
    end else if (commit_select_load) begin
      group_select <= (2*BEATS)'(1) << (commit_select_touch ? BEATS + int'(commit_select_beat) : int'(commit_select_beat));
    end else if (mixer_busy && mixer_kept) begin
      group_select <= (2*BEATS)'(1) << (mixer_step[1] ? BEATS + int'(mixer_beat) : int'(mixer_beat));
    end
  end

  // Accumulators and magnitude
  logic signed [ACC_WIDTH-1:0] in_phase [4];
  logic signed [ACC_WIDTH-1:0] quadrature [4];
  logic [MAG_WIDTH-1:0] magnitude [4];

  tfe_accumulator u_accumulator (
    .clk(core_clk),
    .scan_en(scan_en),
    .select(group_select),
    .add(product_valid),
    .add_quadrature(product_step[0]),
    .first_set(word_first_set),
    .product_low(product_low),
    .product_high(product_high),
    .in_phase(in_phase),
    .quadrature(quadrature)
  );

  tfe_magnitude u_magnitude (
    .clk(core_clk),
    .shift(active_shift),
    .in_phase(in_phase),
    .quadrature(quadrature),
    .magnitude(magnitude)
  );

  // Time the last set of a listen slot and the slot end
  logic pen_quadrature_added;
  logic [2:0] group_delay;
  logic [3:0] done_delay;

  assign pen_quadrature_added = product_valid && (product_step == 2'd1);

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      group_delay <= '0;
      done_delay <= '0;
    end else if (pipeline_flush) begin
      group_delay <= '0;
      done_delay <= '0;
    end else begin
      group_delay <= {group_delay[1:0], pen_quadrature_added && active_listen && word_last_set};
      done_delay <= {done_delay[2:0], pen_quadrature_added && word_last_set && (word_beat == LAST_BEAT)};
    end
  end

  // Peak search
  tfe_peak_search u_peak_search (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .flush(pipeline_flush),
    .group_valid(group_delay[2]),
    .group_beat(word_beat),
    .magnitude(magnitude),
    .pen_valid(pen_valid),
    .pen_peak(pen_peak),
    .pen_channel(pen_channel),
    .pen_left(pen_left),
    .pen_right(pen_right),
    .pen_first(pen_first),
    .pen_last(pen_last)
  );

  // Slot status
  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      status_done <= 1'b0;
      status_error <= 1'b0;
    end else begin
      status_done <= done_delay[3] && !pipeline_flush;
      status_error <= slot_error;
    end
  end

  // Store the pen magnitudes by group
  logic [MAG_WIDTH-1:0] pen_even [CHANNELS];
  logic [MAG_WIDTH-1:0] pen_odd [CHANNELS];

  for (genvar parity = 0; parity < 2; parity++) begin : g_pen_parity
    for (genvar beat = 0; beat < BEATS; beat++) begin : g_pen_beat
      logic pen_clk;

      tfe_clock_gate u_clock_gate (
        .clk(core_clk),
        .enable(pen_write && (active_line[0] == parity[0]) && (pen_write_beat == beat[1:0])),
        .scan_en(scan_en),
        .gated_clk(pen_clk)
      );

      for (genvar lane = 0; lane < 4; lane++) begin : g_pen_lane
        if (4 * beat + lane < CHANNELS) begin : g_channel
          logic [MAG_WIDTH-1:0] stored;

          always_ff @(posedge pen_clk) begin
            stored <= magnitude[lane];
          end

          if (parity == 0) begin : g_even
            assign pen_even[4*beat+lane] = stored;
          end else begin : g_odd
            assign pen_odd[4*beat+lane] = stored;
          end
        end
      end
    end
  end

  // Node update
  logic node_read_valid;
  logic node_read_odd;
  logic [3:0] node_read_channel;
  logic node_write_valid;
  logic node_write_odd;
  logic [3:0] node_write_channel;
  logic [31:0] node_write_data;
  logic [3:0] burst_pair;
  logic [31:0] even_data;
  logic [31:0] odd_data;
  logic [MAG_WIDTH-1:0] raw_data;

  tfe_node_update u_node_update (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .start(update_go),
    .pair(update_pair_hold),
    .seed(update_seed_hold),
    .iir_shift(iir_shift),
    .xtalk_shift(xtalk_shift),
    .touch_threshold(touch_threshold),
    .lms_threshold(lms_threshold),
    .busy(update_busy),
    .burst_pair(burst_pair),
    .read_valid(node_read_valid),
    .read_odd(node_read_odd),
    .read_channel(node_read_channel),
    .even_data(even_data),
    .odd_data(odd_data),
    .raw_data(raw_data),
    .pen_even(pen_even),
    .pen_odd(pen_odd),
    .write_valid(node_write_valid),
    .write_odd(node_write_odd),
    .write_channel(node_write_channel),
    .write_data(node_write_data),
    .delta_valid(delta_valid),
    .delta_line(delta_line),
    .delta_channel(delta_channel),
    .delta_data(delta_data)
  );

  // Hold the readback request
  // It is served only while no commit or update runs or waits.
  logic rb_pending;
  logic [1:0] rb_bank_hold;
  logic [8:0] rb_addr_hold;
  logic rb_issue;
  logic [2:0] rb_delay;

  assign rb_issue = rb_pending && memory_free;

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      rb_pending <= 1'b0;
      rb_bank_hold <= '0;
      rb_addr_hold <= '0;
      rb_delay <= '0;
    end else begin
      if (rb_req_q) begin
        rb_pending <= 1'b1;
        rb_bank_hold <= rb_bank_q;
        rb_addr_hold <= rb_addr_q;
      end else if (rb_issue) begin
        rb_pending <= 1'b0;
      end
      rb_delay <= {rb_delay[1:0], rb_issue};
    end
  end

  // Node-state bank ports
  logic [1:0] node_read;
  logic [1:0] node_write;
  logic [1:0] node_readback;
  logic [1:0] node_enable;
  logic [1:0] node_write_enable;
  logic [7:0] node_address [2];
  logic [31:0] node_write_word;
  logic [31:0] node_read_data [2];

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      node_read[bank] = node_read_valid && (node_read_odd == bank[0]);
      node_write[bank] = node_write_valid && (node_write_odd == bank[0]);
      node_readback[bank] = rb_issue && (rb_bank_hold == 2'(bank)) && !rb_addr_hold[8];
    end
  end

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      node_enable <= '0;
      node_write_enable <= '0;
    end else begin
      node_enable <= node_read | node_write | node_readback;
      node_write_enable <= node_write;
    end
  end

  always_ff @(posedge core_clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      if (node_write[bank]) begin
        node_address[bank] <= {burst_pair, node_write_channel};
      end else if (node_read[bank]) begin
        node_address[bank] <= {burst_pair, node_read_channel};
      end else begin
        node_address[bank] <= rb_addr_hold[7:0];
      end
    end
    node_write_word <= node_write_data;
  end

  tfe_sram_256x32 u_node_even (
    .clk(core_clk),
    .enable(node_enable[0]),
    .write(node_write_enable[0]),
    .address(node_address[0]),
    .write_data(node_write_word),
    .read_data(node_read_data[0])
  );

  tfe_sram_256x32 u_node_odd (
    .clk(core_clk),
    .enable(node_enable[1]),
    .write(node_write_enable[1]),
    .address(node_address[1]),
    .write_data(node_write_word),
    .read_data(node_read_data[1])
  );

  // Raw frame bank port
  // The write data comes from the magnitude registers through the lane select,
  // which saves a cycle of the commit.
  logic raw_read;
  logic raw_readback;
  logic raw_enable;
  logic raw_write_enable;
  logic [8:0] raw_address;
  logic [1:0] raw_write_lane;
  logic [MAG_WIDTH-1:0] raw_read_data;

  assign raw_read = node_read_valid;
  assign raw_readback = rb_issue && (rb_bank_hold == RB_RAW);

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      raw_enable <= 1'b0;
      raw_write_enable <= 1'b0;
    end else begin
      raw_enable <= raw_commit | raw_read | raw_readback;
      raw_write_enable <= raw_commit;
    end
  end

  always_ff @(posedge core_clk) begin
    if (raw_commit) begin
      raw_address <= {active_line, raw_commit_channel};
    end else if (raw_read) begin
      raw_address <= {burst_pair, node_read_odd, node_read_channel};
    end else begin
      raw_address <= rb_addr_hold;
    end
    raw_write_lane <= raw_commit_channel[1:0];
  end

  tfe_sram_512x16 u_raw (
    .clk(core_clk),
    .enable(raw_enable),
    .write(raw_write_enable),
    .address(raw_address),
    .write_data(magnitude[raw_write_lane]),
    .read_data(raw_read_data)
  );

  // Register the read data at the SRAM pins
  always_ff @(posedge core_clk) begin
    even_data <= node_read_data[0];
    odd_data <= node_read_data[1];
    raw_data <= raw_read_data;
  end

  // Return the readback word
  logic [31:0] readback_word;

  always_comb begin
    case (rb_bank_hold)
      RB_NODE_EVEN: readback_word = rb_addr_hold[8] ? '0 : even_data;
      RB_NODE_ODD: readback_word = rb_addr_hold[8] ? '0 : odd_data;
      RB_RAW: readback_word = {16'd0, raw_data};
      default: readback_word = '0;
    endcase
  end

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      rb_valid <= 1'b0;
      rb_data <= '0;
    end else begin
      rb_valid <= rb_delay[2];
      rb_data <= rb_delay[2] ? readback_word : '0;
    end
  end

  // Check that no node-state bank reads and writes in one cycle
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank_check
    assert property (@(posedge core_clk) disable iff (!core_reset_n) !(node_read[bank] && node_write[bank]));
  end

  // Leave the scan chains to the flow
  assign scan_out = '0;

endmodule
