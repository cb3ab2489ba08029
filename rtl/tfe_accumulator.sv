// Channel accumulators

module tfe_accumulator
  import tfe_pkg::*;
(
  input  logic clk,
  input  logic scan_en,

  // One-hot group, index kind * BEATS + beat with kind 0 pen and 1 touch
  input  logic [2*BEATS-1:0] select,

  // Split products of the selected group
  input  logic add,
  input  logic add_quadrature,
  input  logic first_set,
  input  logic signed [SAMPLE_WIDTH+4:0] product_low [4],
  input  logic signed [SAMPLE_WIDTH+4:0] product_high [4],

  // Accumulators of the selected group
  output logic signed [ACC_WIDTH-1:0] in_phase [4],
  output logic signed [ACC_WIDTH-1:0] quadrature [4]
);

  localparam int LOW_WIDTH = 16;
  localparam int HIGH_WIDTH = ACC_WIDTH - LOW_WIDTH;
  localparam int WORD_WIDTH = ACC_WIDTH + 2;
  localparam int GROUPS = 2 * BEATS;

  // An accumulator word is {carry[1:0], high, low}, where the two carry bits
  // out of the low half are added to the high half at the next add or read.
  // This keeps a 16-bit carry chain in the accumulate stage.
  logic [WORD_WIDTH-1:0] value [GROUPS][4][2];
  logic [WORD_WIDTH-1:0] selected [4][2];
  logic [WORD_WIDTH-1:0] sum [4];

  // Read the selected group
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      for (int component = 0; component < 2; component++) begin
        selected[lane][component] = '0;
        for (int group = 0; group < GROUPS; group++) begin
          if (select[group]) begin
            selected[lane][component] = selected[lane][component] | value[group][lane][component];
          end
        end
      end
    end
  end

  // Resolve the carries for the magnitude
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      logic [WORD_WIDTH-1:0] word_i;
      logic [WORD_WIDTH-1:0] word_q;

      word_i = selected[lane][0];
      word_q = selected[lane][1];
      in_phase[lane] = {word_i[ACC_WIDTH-1:LOW_WIDTH] + HIGH_WIDTH'(word_i[WORD_WIDTH-1:ACC_WIDTH]), word_i[LOW_WIDTH-1:0]};
      quadrature[lane] = {word_q[ACC_WIDTH-1:LOW_WIDTH] + HIGH_WIDTH'(word_q[WORD_WIDTH-1:ACC_WIDTH]), word_q[LOW_WIDTH-1:0]};
    end
  end

  // Add both halves of the product, starting from zero in the first set
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      logic [WORD_WIDTH-1:0] operand;
      logic [PRODUCT_WIDTH-1:0] shifted_high;
      logic [LOW_WIDTH+1:0] low_total;
      logic [HIGH_WIDTH-1:0] high_total;

      operand = first_set ? '0 : selected[lane][add_quadrature];
      shifted_high = {product_high[lane], 5'd0};
      low_total = {2'b00, operand[LOW_WIDTH-1:0]} + {2'b00, product_low[lane][LOW_WIDTH-1:0]}
                  + {2'b00, shifted_high[LOW_WIDTH-1:0]};
      high_total = operand[ACC_WIDTH-1:LOW_WIDTH] + HIGH_WIDTH'(operand[WORD_WIDTH-1:ACC_WIDTH])
                   + {HIGH_WIDTH{product_low[lane][SAMPLE_WIDTH+4]}}
                   + {{(ACC_WIDTH - PRODUCT_WIDTH){shifted_high[PRODUCT_WIDTH-1]}}, shifted_high[PRODUCT_WIDTH-1:LOW_WIDTH]};
      sum[lane] = {low_total[LOW_WIDTH+1:LOW_WIDTH], high_total, low_total[LOW_WIDTH-1:0]};
    end
  end

  // Store every group behind its own clock gate
  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    for (genvar component = 0; component < 2; component++) begin : g_component
      logic group_clk;

      tfe_clock_gate u_clock_gate (
        .clk(clk),
        .enable(add && select[group] && (add_quadrature == component[0])),
        .scan_en(scan_en),
        .gated_clk(group_clk)
      );

      for (genvar lane = 0; lane < 4; lane++) begin : g_lane
        if (4 * (group % BEATS) + lane < CHANNELS) begin : g_channel
          logic [WORD_WIDTH-1:0] stored;

          always_ff @(posedge group_clk) begin
            stored <= sum[lane];
          end

          assign value[group][lane][component] = stored;
        end else begin : g_unused
          assign value[group][lane][component] = '0;
        end
      end
    end
  end

endmodule
