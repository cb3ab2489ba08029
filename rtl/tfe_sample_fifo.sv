// Sample FIFO

module tfe_sample_fifo
  import tfe_pkg::*;
(
  // Write side
  input  logic adc_clk,
  input  logic adc_rst_n,
  input  logic [47:0] adc_data,
  input  logic adc_valid,

  // Read side
  input  logic core_clk,
  input  logic core_rst_n,
  output logic adc_ready,
  output logic read_valid,
  output logic read_first,
  output logic [1:0] read_beat,
  output logic [47:0] read_data
);

  localparam int DEPTH = 8;
  localparam int POINTER_WIDTH = $clog2(DEPTH) + 1;
  localparam int WORD_WIDTH = 48 + 3;

  logic [WORD_WIDTH-1:0] storage [DEPTH];

  // Write side
  // The storage and the write pointer are the entry registers of the ADC bus.
  // A register in front would add an adc_clk cycle, about 19 core cycles, to
  // the pen latency.
  logic core_ready;
  logic previous_valid;
  logic [1:0] beat_count;
  logic [1:0] word_beat;
  logic word_first;
  logic write;
  logic [POINTER_WIDTH-1:0] write_binary;
  logic [POINTER_WIDTH-1:0] write_gray;
  logic [POINTER_WIDTH-1:0] write_binary_next;

  // See the core reset on the ADC clock
  tfe_sync u_core_reset_sync (
    .clk(adc_clk),
    .rst_n(adc_rst_n),
    .d(core_rst_n),
    .q(core_ready)
  );

  // Count beats since the last cycle without valid
  // The reset value assumes a word in progress, so that only a real gap
  // starts a set after any reset.
  assign word_first = !previous_valid;
  assign word_beat = previous_valid ? beat_count : 2'd0;

  always_ff @(posedge adc_clk or negedge adc_rst_n) begin
    if (!adc_rst_n) begin
      previous_valid <= 1'b1;
      beat_count <= '0;
    end else begin
      previous_valid <= adc_valid;
      if (adc_valid) begin
        beat_count <= (word_beat == 2'(BEATS - 1)) ? 2'd0 : word_beat + 2'd1;
      end
    end
  end

  // Drop words while the core side is seen in reset
  assign write = adc_valid && core_ready;
  assign write_binary_next = write_binary + 1'b1;

  always_ff @(posedge adc_clk or negedge adc_rst_n) begin
    if (!adc_rst_n) begin
      write_binary <= '0;
      write_gray <= '0;
    end else if (!core_ready) begin
      write_binary <= '0;
      write_gray <= '0;
    end else if (write) begin
      write_binary <= write_binary_next;
      write_gray <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  // Store the word with its beat and first flag
  always_ff @(posedge adc_clk) begin
    if (write) begin
      storage[write_binary[POINTER_WIDTH-2:0]] <= {word_first, word_beat, adc_data};
    end
  end

  // Read side
  logic [POINTER_WIDTH-1:0] write_gray_sync;
  logic [POINTER_WIDTH-1:0] read_binary;
  logic [POINTER_WIDTH-1:0] read_gray;
  logic [POINTER_WIDTH-1:0] read_binary_next;
  logic read;

  // See the ADC reset on the core clock
  tfe_sync u_adc_reset_sync (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .d(adc_rst_n),
    .q(adc_ready)
  );

  // Bring the Gray write pointer to the core clock
  for (genvar bit_index = 0; bit_index < POINTER_WIDTH; bit_index++) begin : g_pointer_sync
    tfe_sync u_sync (
      .clk(core_clk),
      .rst_n(core_rst_n),
      .d(write_gray[bit_index]),
      .q(write_gray_sync[bit_index])
    );
  end

  // Take a word in every cycle in which one is there
  assign read = adc_ready && (write_gray_sync != read_gray);
  assign read_binary_next = read_binary + 1'b1;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_binary <= '0;
      read_gray <= '0;
      read_valid <= 1'b0;
    end else if (!adc_ready) begin
      read_binary <= '0;
      read_gray <= '0;
      read_valid <= 1'b0;
    end else begin
      read_valid <= read;
      if (read) begin
        read_binary <= read_binary_next;
        read_gray <= read_binary_next ^ (read_binary_next >> 1);
      end
    end
  end

  // Register the word at the read side
  always_ff @(posedge core_clk) begin
    if (read) begin
      {read_first, read_beat, read_data} <= storage[read_binary[POINTER_WIDTH-2:0]];
    end
  end

endmodule
