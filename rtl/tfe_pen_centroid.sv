// Pen centroid

module tfe_pen_centroid
  import tfe_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // Local peaks of the slices
  input  logic [3:0] pen_valid,
  input  logic [3:0][15:0] pen_peak,
  input  logic [3:0][3:0] pen_channel,
  input  logic [3:0][15:0] pen_left,
  input  logic [3:0][15:0] pen_right,
  input  logic [3:0][15:0] pen_first,
  input  logic [3:0][15:0] pen_last,

  // Listen slot done in all four slices
  input  logic accept,
  input  logic [3:0] entry,
  input  logic [15:0] frame_number,
  input  logic [15:0] threshold,
  input  logic detected_only,

  // Pen report
  output logic [63:0] report,
  output logic report_valid
);

  // Latency in core cycles after the slice output register
  //   cycle  register                          loaded when
  //   1      hold registers, one per slice     its pen_valid
  //   2      global peak and neighbours        accept
  //   3      numerator and denominator         stage 1
  //   4-7    divider, two quotient bits each   stages 2 to 5
  //   8      report and report_valid           stage 6

  localparam logic [3:0] LAST_CHANNEL = 4'(CHANNELS - 1);

  logic [3:0][15:0] peak;
  logic [3:0][3:0] channel;
  logic [3:0][15:0] left_candidate;
  logic [3:0][15:0] right_candidate;

  logic above_01;
  logic above_02;
  logic above_03;
  logic above_12;
  logic above_13;
  logic above_23;
  logic [3:0] wins;
  logic [1:0] winner;

  logic [2:0] stage;
  logic select_clk;
  logic ratio_clk;
  logic divide_clk;
  logic report_clk;
  logic report_enable;

  logic [15:0] selected_peak;
  logic [15:0] selected_left;
  logic [15:0] selected_right;
  logic [1:0] selected_slice;
  logic [3:0] selected_channel;
  logic [3:0] report_entry;
  logic [15:0] report_frame;

  logic [16:0] numerator;
  logic numerator_negative;
  logic [15:0] numerator_magnitude;
  logic [17:0] denominator;
  logic denominator_zero;
  logic detected;
  logic [7:0] peak_channel;
  logic [7:0] slice_base;

  logic [17:0] remainder;
  logic [7:0] quotient;
  logic [20:0] shifted;
  logic [20:0] minus_one;
  logic [20:0] minus_two;
  logic [20:0] minus_three;
  logic [1:0] digit;
  logic [17:0] next_remainder;

  logic [7:0] fraction;
  logic [15:0] offset;
  logic [15:0] position;

  // Hold each slice's peak until all four are in
  for (genvar slice = 0; slice < 4; slice++) begin : g_hold
    logic hold_clk;
    logic [15:0] held_peak;
    logic [3:0] held_channel;
    logic [15:0] held_left;
    logic [15:0] held_right;

    tfe_clock_gate u_gate (
      .clk(clk),
      .enable(pen_valid[slice]),
      .scan_en(scan_en),
      .gated_clk(hold_clk)
    );

    always_ff @(posedge hold_clk) begin
      held_peak <= pen_peak[slice];
      held_channel <= pen_channel[slice];
      held_left <= pen_left[slice];
      held_right <= pen_right[slice];
    end

    // Keep the edge channels that a neighbouring slice can use
    if (slice != 0) begin : g_first
      logic [15:0] held_first;

      always_ff @(posedge hold_clk) begin
        held_first <= pen_first[slice];
      end
    end

    if (slice != 3) begin : g_last
      logic [15:0] held_last;

      always_ff @(posedge hold_clk) begin
        held_last <= pen_last[slice];
      end
    end

    assign peak[slice] = held_peak;
    assign channel[slice] = held_channel;
  end

  // Take neighbours across a slice edge from the next slice
  for (genvar slice = 0; slice < 4; slice++) begin : g_neighbour
    if (slice == 0) begin : g_west
      assign left_candidate[slice] = channel[slice] == '0 ? '0 : g_hold[slice].held_left;
    end else begin : g_inner_west
      assign left_candidate[slice] = channel[slice] == '0 ? g_hold[slice - 1].g_last.held_last : g_hold[slice].held_left;
    end

    if (slice == 3) begin : g_east
      assign right_candidate[slice] = channel[slice] == LAST_CHANNEL ? '0 : g_hold[slice].held_right;
    end else begin : g_inner_east
      assign right_candidate[slice] = channel[slice] == LAST_CHANNEL ? g_hold[slice + 1].g_first.held_first : g_hold[slice].held_right;
    end
  end

  // Pick the largest peak, the lowest slice on a tie. All six comparisons run
  // side by side, so the select is one comparator deep.
  assign above_01 = peak[1] > peak[0];
  assign above_02 = peak[2] > peak[0];
  assign above_03 = peak[3] > peak[0];
  assign above_12 = peak[2] > peak[1];
  assign above_13 = peak[3] > peak[1];
  assign above_23 = peak[3] > peak[2];
  assign wins[0] = !above_01 && !above_02 && !above_03;
  assign wins[1] = above_01 && !above_12 && !above_13;
  assign wins[2] = above_02 && above_12 && !above_23;
  assign wins[3] = above_03 && above_13 && above_23;
  assign winner = {wins[2] || wins[3], wins[1] || wins[3]};

  // Drop a report without a pen when only detections are wanted
  assign report_enable = stage == 3'd6 && (detected || !detected_only);

  // Step through the stages
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= '0;
      report_valid <= 1'b0;
    end else begin
      report_valid <= report_enable;
      if (accept) begin
        stage <= 3'd1;
      end else if (stage == 3'd6) begin
        stage <= '0;
      end else if (stage != '0) begin
        stage <= stage + 3'd1;
      end
    end
  end

  tfe_clock_gate u_select_gate (
    .clk(clk),
    .enable(accept),
    .scan_en(scan_en),
    .gated_clk(select_clk)
  );

  tfe_clock_gate u_ratio_gate (
    .clk(clk),
    .enable(stage == 3'd1),
    .scan_en(scan_en),
    .gated_clk(ratio_clk)
  );

  tfe_clock_gate u_divide_gate (
    .clk(clk),
    .enable(stage >= 3'd1 && stage <= 3'd5),
    .scan_en(scan_en),
    .gated_clk(divide_clk)
  );

  tfe_clock_gate u_report_gate (
    .clk(clk),
    .enable(report_enable),
    .scan_en(scan_en),
    .gated_clk(report_clk)
  );

  // Global peak and neighbours
  always_ff @(posedge select_clk) begin
    selected_peak <= peak[winner];
    selected_left <= left_candidate[winner];
    selected_right <= right_candidate[winner];
    selected_slice <= winner;
    selected_channel <= channel[winner];
    report_entry <= entry;
    report_frame <= frame_number;
  end

  // Numerator and denominator
  assign numerator = 17'(selected_right) - 17'(selected_left);
  assign numerator_magnitude = numerator[16] ? 16'(-numerator) : numerator[15:0];

  always_comb begin
    unique case (selected_slice)
      2'd0: slice_base = 8'd0;
      2'd1: slice_base = 8'(CHANNELS);
      2'd2: slice_base = 8'(2 * CHANNELS);
      default: slice_base = 8'(3 * CHANNELS);
    endcase
  end

  always_ff @(posedge ratio_clk) begin
    denominator <= 18'(selected_left) + 18'(selected_peak) + 18'(selected_right);
    numerator_negative <= numerator[16];
    denominator_zero <= (selected_left | selected_peak | selected_right) == '0;
    detected <= selected_peak > threshold;
    peak_channel <= slice_base + 8'(selected_channel);
  end

  // Radix-4 restoring step
  assign shifted = {1'b0, remainder, 2'b00};
  assign minus_one = shifted - 21'(denominator);
  assign minus_two = shifted - 21'({denominator, 1'b0});
  assign minus_three = shifted - 21'({denominator, 1'b0}) - 21'(denominator);

  always_comb begin
    if (!minus_three[20]) begin
      digit = 2'd3;
      next_remainder = minus_three[17:0];
    end else if (!minus_two[20]) begin
      digit = 2'd2;
      next_remainder = minus_two[17:0];
    end else if (!minus_one[20]) begin
      digit = 2'd1;
      next_remainder = minus_one[17:0];
    end else begin
      digit = 2'd0;
      next_remainder = shifted[17:0];
    end
  end

  always_ff @(posedge divide_clk) begin
    if (stage == 3'd1) begin
      remainder <= 18'(numerator_magnitude);
      quotient <= '0;
    end else begin
      remainder <= next_remainder;
      quotient <= {quotient[5:0], digit};
    end
  end

  // Assemble the report
  assign fraction = denominator_zero ? '0 : quotient;
  assign offset = numerator_negative ? -16'(fraction) : 16'(fraction);
  assign position = {peak_channel, 8'd0} + offset;

  always_ff @(posedge report_clk) begin
    report <= {report_frame, 3'd0, detected, report_entry, peak_channel, selected_peak, position};
  end

endmodule
