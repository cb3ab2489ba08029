// Node update pipeline

module tfe_node_update
  import tfe_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // Burst start
  input  logic start,
  input  logic [3:0] pair,
  input  logic seed,
  input  logic [3:0] iir_shift,
  input  logic [3:0] xtalk_shift,
  input  logic [15:0] touch_threshold,
  input  logic [15:0] lms_threshold,
  output logic busy,
  output logic [3:0] burst_pair,

  // Node reads
  output logic read_valid,
  output logic read_odd,
  output logic [3:0] read_channel,

  // Read data registered at the SRAM pins
  input  logic [31:0] even_data,
  input  logic [31:0] odd_data,
  input  logic [MAG_WIDTH-1:0] raw_data,

  // Pen register sets
  input  logic [MAG_WIDTH-1:0] pen_even [CHANNELS],
  input  logic [MAG_WIDTH-1:0] pen_odd [CHANNELS],

  // Write-back
  output logic write_valid,
  output logic write_odd,
  output logic [3:0] write_channel,
  output logic [31:0] write_data,

  // Deltas
  output logic delta_valid,
  output logic [4:0] delta_line,
  output logic [3:0] delta_channel,
  output logic [DELTA_WIDTH-1:0] delta_data
);

  localparam int NODES = 2 * CHANNELS;
  localparam int CROSSTALK_WIDTH = COEF_WIDTH + MAG_WIDTH;
  localparam int LEVEL_WIDTH = MAG_WIDTH + 1;
  localparam int RESIDUAL_WIDTH = MAG_WIDTH + 2;
  localparam logic signed [COEF_WIDTH-1:0] COEF_MAX = {1'b0, {(COEF_WIDTH - 1){1'b1}}};
  localparam logic signed [COEF_WIDTH-1:0] COEF_MIN = {1'b1, {(COEF_WIDTH - 1){1'b0}}};

  logic pipeline_clk;

  // Burst state
  logic active;
  logic [4:0] index;
  logic seed_q;
  logic [3:0] iir_shift_q;
  logic [3:0] xtalk_shift_q;
  logic [15:0] touch_threshold_q;
  logic [15:0] lms_threshold_q;

  // Stage valids
  // Stage 1 is the address register at the SRAM pins.
  logic [7:1] valid;

  // Node tags
  logic [7:1] odd;
  logic [3:0] channel [7:1];

  // Stage 3
  logic [MAG_WIDTH-1:0] s3_pen;

  // Stage 4
  logic signed [16:0] s4_product [4];
  logic [LEVEL_WIDTH-1:0] s4_level;
  logic s4_borrow;
  logic s4_learn;
  logic [MAG_WIDTH-1:0] s4_raw;
  logic signed [COEF_WIDTH-1:0] s4_coefficient;
  logic [BASE_WIDTH-1:0] s4_baseline;

  // Stage 5
  logic signed [CROSSTALK_WIDTH-1:0] s5_crosstalk;
  logic [LEVEL_WIDTH-1:0] s5_level;
  logic [LEVEL_WIDTH-1:0] s5_level_borrow;
  logic s5_learn;
  logic [MAG_WIDTH-1:0] s5_raw;
  logic signed [COEF_WIDTH-1:0] s5_coefficient;
  logic [BASE_WIDTH-1:0] s5_baseline;

  // Stage 6
  logic signed [RESIDUAL_WIDTH-1:0] s6_residual;
  logic signed [RESIDUAL_WIDTH-1:0] s6_residual_borrow;
  logic s6_learn;
  logic [MAG_WIDTH-1:0] s6_raw;
  logic signed [COEF_WIDTH-1:0] s6_coefficient;
  logic [BASE_WIDTH-1:0] s6_baseline;
  logic [DELTA_WIDTH-1:0] s6_delta;

  // Stage 7
  logic [31:0] s7_word;

  // Gate the pipeline while no node is in flight
  tfe_clock_gate u_clock_gate (
    .clk(clk),
    .enable(start | busy),
    .scan_en(scan_en),
    .gated_clk(pipeline_clk)
  );

  assign busy = active | (|valid);

  // Issue one node per cycle in the order (2p, c), (2p+1, c)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      index <= '0;
    end else if (start) begin
      active <= 1'b1;
      index <= '0;
    end else if (active) begin
      active <= (index != 5'(NODES - 1));
      index <= index + 5'd1;
    end
  end

  // Take the burst parameters at its start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      burst_pair <= '0;
      seed_q <= 1'b0;
      iir_shift_q <= '0;
      xtalk_shift_q <= '0;
      touch_threshold_q <= '0;
      lms_threshold_q <= '0;
    end else if (start) begin
      burst_pair <= pair;
      seed_q <= seed;
      iir_shift_q <= iir_shift;
      xtalk_shift_q <= xtalk_shift;
      touch_threshold_q <= touch_threshold;
      lms_threshold_q <= lms_threshold;
    end
  end

  assign read_valid = active;
  assign read_odd = index[0];
  assign read_channel = index[4:1];

  // Carry the valids
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[6:1], active};
    end
  end

  // Carry the node tags
  always_ff @(posedge pipeline_clk or negedge rst_n) begin
    if (!rst_n) begin
      odd <= '0;
      for (int stage = 1; stage <= 7; stage++) begin
        channel[stage] <= '0;
      end
    end else begin
      odd <= {odd[6:1], index[0]};
      channel[1] <= index[4:1];
      for (int stage = 2; stage <= 7; stage++) begin
        channel[stage] <= channel[stage-1];
      end
    end
  end

  // Stage 3: pen magnitude of the node
  always_ff @(posedge pipeline_clk) begin
    s3_pen <= odd[2] ? pen_odd[channel[2]] : pen_even[channel[2]];
  end

  // Stage 4: crosstalk nibble products and level
  logic [31:0] node_word;
  logic signed [COEF_WIDTH-1:0] coefficient;
  logic [BASE_WIDTH-1:0] baseline;
  logic [BASE_WIDTH:0] rounded_baseline;

  assign node_word = odd[3] ? odd_data : even_data;
  assign coefficient = node_word[31:20];
  assign baseline = node_word[19:0];
  assign rounded_baseline = {1'b0, baseline} + 21'd8;

  always_ff @(posedge pipeline_clk) begin
    for (int nibble = 0; nibble < 4; nibble++) begin
      s4_product[nibble] <= coefficient * $signed({1'b0, s3_pen[4*nibble +: 4]});
    end
    s4_level <= rounded_baseline[BASE_WIDTH:4];
    s4_borrow <= !baseline[3] && (baseline[2:0] != 3'd0);
    s4_learn <= s3_pen > lms_threshold_q;
    s4_raw <= raw_data;
    s4_coefficient <= coefficient;
    s4_baseline <= baseline;
  end

  // Stage 5: crosstalk
  logic signed [28:0] product;
  logic signed [28:0] shifted_product;

  assign product = $signed({s4_product[3], 12'd0}) + 29'($signed({s4_product[2], 8'd0}))
                   + 29'($signed({s4_product[1], 4'd0})) + 29'(s4_product[0]);
  assign shifted_product = product >>> xtalk_shift_q;

  always_ff @(posedge pipeline_clk) begin
    s5_crosstalk <= shifted_product[CROSSTALK_WIDTH-1:0];
    s5_level <= s4_level;
    s5_level_borrow <= s4_level + LEVEL_WIDTH'(s4_borrow);
    s5_learn <= s4_learn;
    s5_raw <= s4_raw;
    s5_coefficient <= s4_coefficient;
    s5_baseline <= s4_baseline;
  end

  // Stage 6: corrected value, residual and delta
  // The residual is chosen from three candidates so that the clamp of the
  // corrected value and the subtraction of the level run side by side. The
  // clamp conditions compare only the low 16 bits of the crosstalk.
  logic crosstalk_negative;
  logic crosstalk_small;
  logic below;
  logic above;
  logic [RESIDUAL_WIDTH-1:0] raw_minus_crosstalk;
  logic [RESIDUAL_WIDTH-1:0] middle;
  logic [RESIDUAL_WIDTH-1:0] middle_borrow;
  logic [RESIDUAL_WIDTH-1:0] floor_level;
  logic [RESIDUAL_WIDTH-1:0] floor_level_borrow;
  logic [RESIDUAL_WIDTH-1:0] ceiling_level;
  logic [RESIDUAL_WIDTH-1:0] ceiling_level_borrow;
  logic signed [RESIDUAL_WIDTH-1:0] residual;
  logic signed [RESIDUAL_WIDTH-1:0] residual_borrow;
  logic [DELTA_WIDTH-1:0] delta;

  assign crosstalk_negative = s5_crosstalk[CROSSTALK_WIDTH-1];
  assign crosstalk_small = crosstalk_negative ? (&s5_crosstalk[CROSSTALK_WIDTH-2:MAG_WIDTH])
                                              : !(|s5_crosstalk[CROSSTALK_WIDTH-2:MAG_WIDTH]);
  assign below = !crosstalk_negative && (!crosstalk_small || (s5_crosstalk[MAG_WIDTH-1:0] > s5_raw));
  assign above = crosstalk_negative && (!crosstalk_small || (s5_raw >= s5_crosstalk[MAG_WIDTH-1:0]));

  assign raw_minus_crosstalk = {2'b00, s5_raw} - s5_crosstalk[RESIDUAL_WIDTH-1:0];
  assign middle = raw_minus_crosstalk - {1'b0, s5_level};
  assign middle_borrow = raw_minus_crosstalk - {1'b0, s5_level_borrow};
  assign floor_level = -{1'b0, s5_level};
  assign floor_level_borrow = -{1'b0, s5_level_borrow};
  assign ceiling_level = 18'd65535 - {1'b0, s5_level};
  assign ceiling_level_borrow = 18'd65535 - {1'b0, s5_level_borrow};

  always_comb begin
    if (below) begin
      residual = floor_level;
      residual_borrow = floor_level_borrow;
    end else if (above) begin
      residual = ceiling_level;
      residual_borrow = ceiling_level_borrow;
    end else begin
      residual = middle;
      residual_borrow = middle_borrow;
    end
  end

  always_comb begin
    if (seed_q) begin
      delta = '0;
    end else if (residual > 18'sd32767) begin
      delta = 16'h7fff;
    end else if (residual < -18'sd32768) begin
      delta = 16'h8000;
    end else begin
      delta = residual[DELTA_WIDTH-1:0];
    end
  end

  always_ff @(posedge pipeline_clk) begin
    s6_residual <= residual;
    s6_residual_borrow <= residual_borrow;
    s6_learn <= s5_learn;
    s6_raw <= s5_raw;
    s6_coefficient <= s5_coefficient;
    s6_baseline <= s5_baseline;
  end

  always_ff @(posedge pipeline_clk or negedge rst_n) begin
    if (!rst_n) begin
      s6_delta <= '0;
    end else begin
      s6_delta <= delta;
    end
  end

  assign delta_valid = valid[6];
  assign delta_line = {burst_pair, odd[6]};
  assign delta_channel = channel[6];
  assign delta_data = s6_delta;

  // Stage 7: sign-LMS coefficient and baseline IIR
  logic [RESIDUAL_WIDTH:0] touch_margin;
  logic touched;
  logic learn;
  logic signed [COEF_WIDTH-1:0] coefficient_up;
  logic signed [COEF_WIDTH-1:0] coefficient_down;
  logic signed [COEF_WIDTH-1:0] coefficient_next;
  logic signed [21:0] baseline_difference;
  logic signed [21:0] baseline_step;
  logic [BASE_WIDTH-1:0] baseline_filtered;
  logic [BASE_WIDTH-1:0] baseline_next;

  assign touch_margin = {s6_residual[RESIDUAL_WIDTH-1], s6_residual} + {3'b000, touch_threshold_q};
  assign touched = touch_margin[RESIDUAL_WIDTH];
  assign learn = !touched && s6_learn;
  assign coefficient_up = (s6_coefficient == COEF_MAX) ? s6_coefficient : s6_coefficient + 12'sd1;
  assign coefficient_down = (s6_coefficient == COEF_MIN) ? s6_coefficient : s6_coefficient - 12'sd1;

  always_comb begin
    if (seed_q) begin
      coefficient_next = '0;
    end else if (learn && !s6_residual[RESIDUAL_WIDTH-1] && (s6_residual != '0)) begin
      coefficient_next = coefficient_up;
    end else if (learn && s6_residual[RESIDUAL_WIDTH-1]) begin
      coefficient_next = coefficient_down;
    end else begin
      coefficient_next = s6_coefficient;
    end
  end

  // Form (corrected << 4) - baseline from the residual less the rounding borrow.
  // The filtered sum lies between the baseline and the corrected value, so it
  // is taken modulo 2^20 and needs no clamp.
  assign baseline_difference = {s6_residual_borrow, 4'(-s6_baseline[3:0])};
  assign baseline_step = baseline_difference >>> iir_shift_q;

  // Round the step to nearest, an exact half down, by a carry-in, so that an
  // offset of either sign settles to a delta of 0 (design review DR4).
  logic [22:0] difference_extended;
  logic [22:0] below_half_mask;
  logic step_round;

  assign difference_extended = {baseline_difference, 1'b0};
  assign below_half_mask = (23'd1 << iir_shift_q) - 23'd1;
  assign step_round = difference_extended[iir_shift_q] && ((difference_extended & below_half_mask) != '0);
  assign baseline_filtered = s6_baseline + baseline_step[BASE_WIDTH-1:0] + {{(BASE_WIDTH-1){1'b0}}, step_round};

  always_comb begin
    if (seed_q) begin
      baseline_next = {s6_raw, 4'd0};
    end else if (touched) begin
      baseline_next = s6_baseline;
    end else begin
      baseline_next = baseline_filtered;
    end
  end

  always_ff @(posedge pipeline_clk) begin
    s7_word <= {coefficient_next, baseline_next};
  end

  // Stage 8 is the write-back register at the SRAM pins
  assign write_valid = valid[7];
  assign write_odd = odd[7];
  assign write_channel = channel[7];
  assign write_data = s7_word;

endmodule
