// Magnitude of four channels

module tfe_magnitude
  import tfe_pkg::*;
(
  input  logic clk,
  input  logic [3:0] shift,
  input  logic signed [ACC_WIDTH-1:0] in_phase [4],
  input  logic signed [ACC_WIDTH-1:0] quadrature [4],
  output logic [MAG_WIDTH-1:0] magnitude [4]
);

  localparam int ABS_WIDTH = ACC_WIDTH - 1;
  localparam int COARSE_WIDTH = MAG_WIDTH + 3;

  logic [COARSE_WIDTH-1:0] coarse_i [4];
  logic [COARSE_WIDTH-1:0] coarse_q [4];
  logic coarse_overflow [4];

  // Stage 1: one's complement and the shift by multiples of four
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      logic [ABS_WIDTH-1:0] shifted_i;
      logic [ABS_WIDTH-1:0] shifted_q;

      shifted_i = (in_phase[lane][ABS_WIDTH-1:0] ^ {ABS_WIDTH{in_phase[lane][ACC_WIDTH-1]}}) >> {shift[3:2], 2'b00};
      shifted_q = (quadrature[lane][ABS_WIDTH-1:0] ^ {ABS_WIDTH{quadrature[lane][ACC_WIDTH-1]}}) >> {shift[3:2], 2'b00};

      coarse_i[lane] <= shifted_i[COARSE_WIDTH-1:0];
      coarse_q[lane] <= shifted_q[COARSE_WIDTH-1:0];
      coarse_overflow[lane] <= (shifted_i[ABS_WIDTH-1:COARSE_WIDTH] != '0) || (shifted_q[ABS_WIDTH-1:COARSE_WIDTH] != '0);
    end
  end

  // Stage 2: rest of the shift, then max plus 3/8 min clamped to 16 bits
  // Both orders are summed while the comparison runs.
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      logic [COARSE_WIDTH-1:0] fine_i;
      logic [COARSE_WIDTH-1:0] fine_q;
      logic [MAG_WIDTH-1:0] scaled_i;
      logic [MAG_WIDTH-1:0] scaled_q;
      logic overflow;
      logic [MAG_WIDTH+1:0] total_i_high;
      logic [MAG_WIDTH+1:0] total_q_high;
      logic [MAG_WIDTH+1:0] total;

      fine_i = coarse_i[lane] >> shift[1:0];
      fine_q = coarse_q[lane] >> shift[1:0];
      scaled_i = fine_i[MAG_WIDTH-1:0];
      scaled_q = fine_q[MAG_WIDTH-1:0];
      overflow = coarse_overflow[lane] || (fine_i[COARSE_WIDTH-1:MAG_WIDTH] != '0) || (fine_q[COARSE_WIDTH-1:MAG_WIDTH] != '0);

      total_i_high = {2'b00, scaled_i} + {4'b0000, scaled_q[MAG_WIDTH-1:2]} + {5'b00000, scaled_q[MAG_WIDTH-1:3]};
      total_q_high = {2'b00, scaled_q} + {4'b0000, scaled_i[MAG_WIDTH-1:2]} + {5'b00000, scaled_i[MAG_WIDTH-1:3]};
      total = (scaled_i > scaled_q) ? total_i_high : total_q_high;

      if (overflow || (total[MAG_WIDTH+1:MAG_WIDTH] != 2'b00)) begin
        magnitude[lane] <= '1;
      end else begin
        magnitude[lane] <= total[MAG_WIDTH-1:0];
      end
    end
  end

endmodule
