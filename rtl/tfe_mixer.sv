// Four-lane mixer

module tfe_mixer
  import tfe_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic flush,

  // Bus word, held until its last step
  input  logic start,
  input  logic keep,
  input  logic touch,
  input  logic [47:0] samples,

  // Carrier of the current step and select of the next one
  input  logic signed [TRIG_WIDTH-1:0] carrier,
  output logic [1:0] carrier_select,

  // Step in this cycle: {touch, quadrature}
  output logic busy,
  output logic kept,
  output logic [1:0] step,
  output logic last_step,

  // Split products of the kept words
  output logic product_valid,
  output logic [1:0] product_step,
  output logic signed [SAMPLE_WIDTH+4:0] product_low [4],
  output logic signed [SAMPLE_WIDTH+4:0] product_high [4]
);

  logic active;
  logic active_keep;
  logic active_touch;
  logic [1:0] active_step;
  logic word_touch;

  // Run pen I, pen Q, then touch I and touch Q in touch slots
  // Every word in the read register runs, so that the carrier select comes
  // from registers only, and the products of a discarded word are dropped.
  assign busy = start | active;
  assign kept = start ? keep : active_keep;
  assign step = start ? 2'd0 : active_step;
  assign word_touch = start ? touch : active_touch;
  assign last_step = busy && ((step == 2'd3) || ((step == 2'd1) && !word_touch));
  assign carrier_select = (busy && !last_step) ? step + 2'd1 : 2'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      active_keep <= 1'b0;
      active_touch <= 1'b0;
      active_step <= '0;
    end else begin
      active <= busy && !last_step;
      active_keep <= kept && !flush;
      active_touch <= word_touch;
      active_step <= step + 2'd1;
    end
  end

  // Multiply every lane by the two halves of the carrier
  // The halves are added in the accumulator, which keeps one multiply level
  // out of this stage.
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      product_low[lane] <= $signed(samples[12*lane +: SAMPLE_WIDTH]) * $signed({1'b0, carrier[4:0]});
      product_high[lane] <= $signed(samples[12*lane +: SAMPLE_WIDTH]) * $signed(carrier[9:5]);
    end
  end

  // Mark the products of kept words
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_step <= '0;
    end else begin
      product_valid <= busy && kept && !flush;
      product_step <= step;
    end
  end

  // Check the word spacing
  // Words arrive about 19 core cycles apart, so the read register holds a
  // word through all of its steps.
  assert property (@(posedge clk) disable iff (!rst_n) !(start && active));

endmodule
