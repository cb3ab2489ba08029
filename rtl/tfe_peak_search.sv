// Pen peak search

module tfe_peak_search
  import tfe_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic flush,

  // Final pen magnitudes of one beat group
  input  logic group_valid,
  input  logic [1:0] group_beat,
  input  logic [MAG_WIDTH-1:0] magnitude [4],

  // Local peak
  output logic pen_valid,
  output logic [MAG_WIDTH-1:0] pen_peak,
  output logic [3:0] pen_channel,
  output logic [MAG_WIDTH-1:0] pen_left,
  output logic [MAG_WIDTH-1:0] pen_right,
  output logic [MAG_WIDTH-1:0] pen_first,
  output logic [MAG_WIDTH-1:0] pen_last
);

  localparam logic [1:0] LAST_BEAT = 2'(BEATS - 1);
  localparam logic [1:0] LAST_LANE = 2'(CHANNELS - 1 - 4 * (BEATS - 1));

  logic group_clk;
  logic merge_clk;

  // Stage 1
  logic merge_valid;
  logic [1:0] merge_beat;
  logic [1:0] winner;
  logic [MAG_WIDTH-1:0] held [4];

  // Merged state
  logic right_pending;
  logic [MAG_WIDTH-1:0] previous_last;

  // Gate each stage on its own valid
  tfe_clock_gate u_group_gate (
    .clk(clk),
    .enable(group_valid),
    .scan_en(scan_en),
    .gated_clk(group_clk)
  );

  tfe_clock_gate u_merge_gate (
    .clk(clk),
    .enable(merge_valid),
    .scan_en(scan_en),
    .gated_clk(merge_clk)
  );

  // Stage 1: strongest lane of the group, the lowest one on a tie
  // Lanes past the last channel are cleared so that they never win.
  logic [MAG_WIDTH-1:0] lane_value [4];
  logic [1:0] pair_low;
  logic [1:0] pair_high;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      if ((group_beat == LAST_BEAT) && (2'(lane) > LAST_LANE)) begin
        lane_value[lane] = '0;
      end else begin
        lane_value[lane] = magnitude[lane];
      end
    end
  end

  assign pair_low = (lane_value[1] > lane_value[0]) ? 2'd1 : 2'd0;
  assign pair_high = (lane_value[3] > lane_value[2]) ? 2'd3 : 2'd2;

  always_ff @(posedge group_clk) begin
    winner <= (lane_value[pair_high] > lane_value[pair_low]) ? pair_high : pair_low;
    merge_beat <= group_beat;
    for (int lane = 0; lane < 4; lane++) begin
      held[lane] <= lane_value[lane];
    end
  end

  // Pass the group to the merge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      merge_valid <= 1'b0;
    end else begin
      merge_valid <= group_valid && !flush;
    end
  end

  // Stage 2: merge the group into the peak of the earlier channels
  logic first_group;
  logic last_group;
  logic [MAG_WIDTH-1:0] local_peak;
  logic [MAG_WIDTH-1:0] local_left;
  logic [MAG_WIDTH-1:0] local_right;
  logic local_edge;
  logic take;

  assign first_group = (merge_beat == 2'd0);
  assign last_group = (merge_beat == LAST_BEAT);
  assign local_peak = held[winner];
  assign local_left = (winner != 2'd0) ? held[winner - 2'd1] : (first_group ? '0 : previous_last);
  assign local_edge = last_group ? (winner == LAST_LANE) : (winner == 2'd3);
  assign local_right = local_edge ? '0 : held[winner + 2'd1];
  assign take = first_group || (local_peak > pen_peak);

  always_ff @(posedge merge_clk or negedge rst_n) begin
    if (!rst_n) begin
      pen_peak <= '0;
      pen_channel <= '0;
      pen_left <= '0;
      pen_right <= '0;
      pen_first <= '0;
      pen_last <= '0;
      right_pending <= 1'b0;
      previous_last <= '0;
    end else begin
      if (take) begin
        pen_peak <= local_peak;
        pen_channel <= {merge_beat, winner};
        pen_left <= local_left;
        pen_right <= local_right;
        right_pending <= local_edge && !last_group;
      end else if (right_pending) begin
        pen_right <= held[0];
        right_pending <= 1'b0;
      end

      if (first_group) begin
        pen_first <= held[0];
      end

      if (last_group) begin
        pen_last <= held[LAST_LANE];
      end

      previous_last <= held[3];
    end
  end

  // Report after the last group
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pen_valid <= 1'b0;
    end else begin
      pen_valid <= merge_valid && last_group && !flush;
    end
  end

endmodule
