// Slot scheduler

module tfe_slot_scheduler
  import tfe_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // Settings
  input  logic run,
  input  logic recalibrate,
  input  logic [4:0] table_length,
  input  logic [19:0] timeout,
  input  logic [15:0] beacon_pattern,
  input  logic [15:0] beacon_period,

  // Slot table read port
  output logic [3:0] table_index,
  input  logic [18:0] table_entry,

  // Slot control of the slices
  output logic slot_start,
  output logic [1:0] slot_kind,
  output logic [4:0] slot_line,
  output logic [7:0] slot_length,
  output logic slot_commit,
  output logic slot_cancel,
  output logic update_start,
  output logic [3:0] update_pair,
  output logic update_seed,
  input  logic [3:0] status_done,
  input  logic [3:0] status_error,
  output logic slice_hold,

  // AFE control
  output logic [4:0] afe_drive_sel,
  output logic afe_drive_en,
  output logic afe_beacon,
  output logic afe_slot_strobe,

  // Pen centroid
  output logic pen_accept,
  output logic [15:0] frame_number,

  // Frame writer
  output logic frame_start,
  output logic frame_end,
  output logic frame_seed,
  input  logic frame_closed,
  input  logic frame_complete,

  // Status
  output logic frame_active,
  output logic seed_pending,
  output logic recalibrate_pending,
  output logic [3:0] entry,
  output logic [15:0] frames_started,
  output logic [15:0] slots_retried,
  output logic [15:0] slots_timed_out
);

  // Cycles after slot_commit in which the slices take nothing but update_start
  localparam logic [4:0] COMMIT_CYCLES = 5'(CHANNELS + 8);

  typedef enum logic [2:0] {
    S_IDLE,
    S_LOAD,
    S_START,
    S_WAIT,
    S_COMMIT,
    S_NEXT,
    S_END
  } state_t;

  state_t state;
  logic [4:0] table_count;
  logic [1:0] kind;
  logic [7:0] length;
  logic [3:0] pair;
  logic [4:0] pairs_left;
  logic odd;
  logic retry;
  logic abandon;
  logic update_pending;
  logic [4:0] commit_count;
  logic [19:0] timer;
  logic [1:0] settle;
  logic [3:0] done_seen;
  logic [3:0] done_q;
  logic [3:0] error_q;

  logic status_live;
  logic timed_out;
  logic slot_error;
  logic slot_failed;
  logic slot_done;
  logic last_entry;
  logic [1:0] entry_kind;
  logic [4:0] entry_pairs;

  logic beacon_active;
  logic [3:0] beacon_bit;
  logic [15:0] beacon_count;

  // Register the slice status
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_q <= '0;
      error_q <= '0;
    end else begin
      done_q <= status_done;
      error_q <= status_error;
    end
  end

  // Judge the running slot
  // Status that reaches the top in the first two cycles after a start was launched before
  // the slices saw that start, so it is ignored. It can belong to a slot just cancelled.
  assign status_live = settle == 2'd0;
  assign timed_out = timer == '0;
  assign slot_error = status_live && |error_q;
  assign slot_failed = state == S_WAIT && (slot_error || timed_out);
  assign slot_done = state == S_WAIT && status_live && &(done_seen | done_q) && !slot_error && !timed_out;

  assign pen_accept = slot_done && kind == SLOT_LISTEN;
  assign slice_hold = commit_count != '0 || (slot_done && kind == SLOT_TOUCH);

  // Decode the table entry
  assign table_index = entry;
  assign entry_kind = table_entry[9:8] == 2'd3 ? SLOT_BEACON : table_entry[9:8];
  assign entry_pairs = table_entry[18:14] == '0 ? 5'd16 : table_entry[18:14];
  assign last_entry = {1'b0, entry} + 5'd1 == table_count;

  assign frame_start = state == S_IDLE && run;
  assign frame_active = state != S_IDLE;

  // Walk the table
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= S_IDLE;
      entry <= '0;
      table_count <= 5'd16;
      kind <= SLOT_TOUCH;
      length <= '0;
      pair <= '0;
      pairs_left <= '0;
      odd <= 1'b0;
      retry <= 1'b0;
      abandon <= 1'b0;
      update_pending <= 1'b0;
      frame_end <= 1'b0;
    end else begin
      frame_end <= 1'b0;
      unique case (state)
        S_IDLE: begin
          if (run) begin
            entry <= '0;
            if (table_length == '0 || table_length > 5'd16) begin
              table_count <= 5'd16;
            end else begin
              table_count <= table_length;
            end
            state <= S_LOAD;
          end
        end
        S_LOAD: begin
          kind <= entry_kind;
          length <= table_entry[7:0];
          pair <= table_entry[13:10];
          pairs_left <= entry_pairs;
          odd <= 1'b0;
          retry <= 1'b0;
          abandon <= 1'b0;
          state <= S_START;
        end
        S_START: begin
          state <= S_WAIT;
        end
        S_WAIT: begin
          if (slot_failed) begin
            if (!retry) begin
              retry <= 1'b1;
              state <= S_START;
            end else begin
              abandon <= 1'b1;
              state <= S_NEXT;
            end
          end else if (slot_done) begin
            if (kind == SLOT_TOUCH) begin
              update_pending <= odd;
              state <= S_COMMIT;
            end else begin
              state <= S_NEXT;
            end
          end
        end
        S_COMMIT: begin
          update_pending <= 1'b0;
          if (commit_count == '0) begin
            state <= S_NEXT;
          end
        end
        S_NEXT: begin
          retry <= 1'b0;
          if (kind == SLOT_TOUCH && !odd && !abandon) begin
            odd <= 1'b1;
            state <= S_START;
          end else if (kind == SLOT_TOUCH && pairs_left != 5'd1) begin
            pair <= pair + 4'd1;
            pairs_left <= pairs_left - 5'd1;
            odd <= 1'b0;
            abandon <= 1'b0;
            state <= S_START;
          end else if (!last_entry) begin
            entry <= entry + 4'd1;
            state <= S_LOAD;
          end else begin
            frame_end <= 1'b1;
            state <= S_END;
          end
        end
        S_END: begin
          if (frame_closed) begin
            state <= S_IDLE;
          end
        end
        default: begin
          state <= S_IDLE;
        end
      endcase
    end
  end

  // Time the slot and collect its status
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timer <= '0;
      settle <= '0;
      done_seen <= '0;
      commit_count <= '0;
    end else begin
      if (state == S_START) begin
        timer <= timeout;
        settle <= 2'd2;
        done_seen <= '0;
      end else if (state == S_WAIT) begin
        if (!timed_out) begin
          timer <= timer - 20'd1;
        end
        if (!status_live) begin
          settle <= settle - 2'd1;
        end else begin
          done_seen <= done_seen | done_q;
        end
      end

      if (slot_done && kind == SLOT_TOUCH) begin
        commit_count <= COMMIT_CYCLES;
      end else if (commit_count != '0) begin
        commit_count <= commit_count - 5'd1;
      end
    end
  end

  // Drive the slices
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_start <= 1'b0;
      slot_kind <= SLOT_TOUCH;
      slot_line <= '0;
      slot_length <= '0;
      slot_commit <= 1'b0;
      slot_cancel <= 1'b0;
      update_start <= 1'b0;
      update_pair <= '0;
      update_seed <= 1'b0;
    end else begin
      slot_start <= state == S_START;
      slot_commit <= slot_done && kind == SLOT_TOUCH;
      slot_cancel <= slot_failed;
      update_start <= state == S_COMMIT && update_pending;
      if (state == S_START) begin
        slot_kind <= kind;
        slot_length <= length;
        if (kind == SLOT_TOUCH) begin
          slot_line <= {pair, odd};
        end
      end
      if (state == S_COMMIT && update_pending) begin
        update_pair <= pair;
        update_seed <= frame_seed;
      end
    end
  end

  // Drive the AFE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      afe_slot_strobe <= 1'b0;
      afe_drive_sel <= '0;
      afe_drive_en <= 1'b0;
      afe_beacon <= 1'b0;
      beacon_active <= 1'b0;
      beacon_bit <= '0;
      beacon_count <= '0;
    end else begin
      afe_slot_strobe <= state == S_START;
      if (state == S_START) begin
        afe_drive_en <= kind == SLOT_TOUCH;
        if (kind == SLOT_TOUCH) begin
          afe_drive_sel <= {pair, odd};
        end
        beacon_active <= kind == SLOT_BEACON;
        beacon_bit <= 4'd15;
        beacon_count <= beacon_period;
        afe_beacon <= kind == SLOT_BEACON && beacon_pattern[15];
      end else if (state == S_END) begin
        afe_drive_en <= 1'b0;
        beacon_active <= 1'b0;
        afe_beacon <= 1'b0;
      end else if (beacon_active) begin
        // A period of 0 or 1 moves on every cycle
        if (beacon_count <= 16'd1) begin
          beacon_bit <= beacon_bit - 4'd1;
          beacon_count <= beacon_period;
          afe_beacon <= beacon_pattern[beacon_bit - 4'd1];
        end else begin
          beacon_count <= beacon_count - 16'd1;
        end
      end
    end
  end

  // Count frames and seed requests
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frames_started <= '0;
      frame_number <= '0;
      frame_seed <= 1'b0;
      seed_pending <= 1'b1;
      recalibrate_pending <= 1'b0;
    end else begin
      if (frame_start) begin
        frames_started <= frames_started + 16'd1;
        frame_number <= frames_started;
        frame_seed <= seed_pending;
      end

      if (recalibrate) begin
        seed_pending <= 1'b1;
        recalibrate_pending <= 1'b1;
      end else if (frame_start) begin
        seed_pending <= 1'b0;
        recalibrate_pending <= 1'b0;
      end else if (state == S_END && frame_closed && frame_seed && !frame_complete) begin
        seed_pending <= 1'b1;
      end
    end
  end

  // Count aborted slots
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slots_retried <= '0;
      slots_timed_out <= '0;
    end else if (slot_failed) begin
      slots_retried <= slots_retried + 16'd1;
      if (!slot_error) begin
        slots_timed_out <= slots_timed_out + 16'd1;
      end
    end
  end

endmodule
