// Frame writer

module tfe_frame_writer
  import tfe_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // Frame events from the scheduler
  input  logic frame_start,
  input  logic frame_end,
  input  logic frame_seed,
  input  logic [15:0] frame_number,
  input  logic update_start,
  output logic frame_closed,
  output logic frame_complete,

  // Deltas of the four slices, in lock-step
  input  logic delta_valid,
  input  logic [4:0] delta_line,
  input  logic [3:0] delta_channel,
  input  logic [3:0][15:0] delta_data,

  // Delta buffer
  output logic [3:0] sram_enable,
  output logic [3:0] sram_write,
  output logic [3:0][8:0] sram_address,
  output logic [3:0][31:0] sram_write_data,
  input  logic [3:0][31:0] sram_read_data,

  // Delta frame stream
  output logic [31:0] frame_data,
  output logic frame_valid,
  input  logic frame_ready,

  // Status
  output logic streaming,
  output logic last_bad,
  output logic [15:0] frames_streamed,
  output logic [15:0] drops_busy,
  output logic [15:0] drops_bad
);

  localparam logic [3:0] LAST_CHANNEL = 4'(CHANNELS - 1);

  logic delta_valid_q;
  logic [4:0] delta_line_q;
  logic [3:0] delta_channel_q;
  logic [3:0][15:0] delta_data_q;
  logic pair_finished;
  logic [15:0] pairs_written;
  logic update_busy;
  logic frame_ended;
  logic close;
  logic complete;
  logic stream_start;

  logic write_bank;
  logic read_issue;
  logic read_arrive;
  logic [4:0] read_line;
  logic [3:0] read_channel;
  logic last_read;
  logic pair_ready;
  logic second_word;
  logic last_loaded;
  logic output_free;
  logic [3:0][31:0] captured;
  logic [31:0] word_low;
  logic [31:0] word_high;
  logic [31:0] header;

  // Register the deltas
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delta_valid_q <= 1'b0;
      delta_line_q <= '0;
      delta_channel_q <= '0;
    end else begin
      delta_valid_q <= delta_valid;
      delta_line_q <= delta_line;
      delta_channel_q <= delta_channel;
    end
  end

  always_ff @(posedge clk) begin
    delta_data_q <= delta_data;
  end

  // Track the pairs written in this frame
  assign pair_finished = delta_valid_q && delta_line_q[0] && delta_channel_q == LAST_CHANNEL;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pairs_written <= '0;
      update_busy <= 1'b0;
      frame_ended <= 1'b0;
    end else begin
      if (frame_start) begin
        pairs_written <= '0;
      end else if (pair_finished) begin
        pairs_written[delta_line_q[4:1]] <= 1'b1;
      end

      if (update_start) begin
        update_busy <= 1'b1;
      end else if (pair_finished) begin
        update_busy <= 1'b0;
      end

      if (frame_end) begin
        frame_ended <= 1'b1;
      end else if (close) begin
        frame_ended <= 1'b0;
      end
    end
  end

  // Close the frame once its last update is in the buffer
  assign close = frame_ended && !update_busy;
  assign complete = &pairs_written;
  assign stream_start = close && complete && !streaming;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_closed <= 1'b0;
      frame_complete <= 1'b0;
      last_bad <= 1'b0;
      drops_busy <= '0;
      drops_bad <= '0;
      frames_streamed <= '0;
      write_bank <= 1'b0;
    end else begin
      frame_closed <= close;
      if (close) begin
        frame_complete <= complete;
        last_bad <= !complete;
        if (!complete) begin
          drops_bad <= drops_bad + 16'd1;
        end else if (streaming) begin
          drops_busy <= drops_busy + 16'd1;
        end else begin
          frames_streamed <= frames_streamed + 16'd1;
          write_bank <= !write_bank;
        end
      end
    end
  end

  // Delta buffer ports
  // u_delta0 and u_delta1 hold frame A, u_delta2 and u_delta3 frame B. The write pair takes
  // deltas and the other pair is read by the stream, so no port is shared.
  for (genvar index = 0; index < 4; index++) begin : g_port
    logic write_here;

    assign write_here = write_bank == index[1];
    assign sram_enable[index] = write_here ? delta_valid_q : read_issue;
    assign sram_write[index] = write_here;
    assign sram_address[index] = write_here ? {delta_line_q, delta_channel_q} : {read_line, read_channel};

    if (index[0] == 1'b0) begin : g_low
      assign sram_write_data[index] = {delta_data_q[1], delta_data_q[0]};
    end else begin : g_high
      assign sram_write_data[index] = {delta_data_q[3], delta_data_q[2]};
    end
  end

  // Capture the read data at the macro pins
  always_ff @(posedge clk) begin
    captured <= sram_read_data;
  end

  // Read data holds between reads, so the captured words stay until the next read.
  assign word_low = write_bank ? captured[0] : captured[2];
  assign word_high = write_bank ? captured[1] : captured[3];

  // Stream the frame
  assign header = {frame_number, 4'(CHANNELS), 11'd0, frame_seed};
  assign output_free = !frame_valid || frame_ready;
  assign last_read = read_line == 5'd31 && read_channel == LAST_CHANNEL;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      streaming <= 1'b0;
      frame_valid <= 1'b0;
      read_issue <= 1'b0;
      read_arrive <= 1'b0;
      read_line <= '0;
      read_channel <= '0;
      pair_ready <= 1'b0;
      second_word <= 1'b0;
      last_loaded <= 1'b0;
    end else begin
      read_issue <= 1'b0;
      read_arrive <= read_issue;
      if (read_arrive) begin
        pair_ready <= 1'b1;
      end

      if (stream_start) begin
        streaming <= 1'b1;
        frame_valid <= 1'b1;
        read_issue <= 1'b1;
        read_line <= '0;
        read_channel <= '0;
        second_word <= 1'b0;
        last_loaded <= 1'b0;
      end else if (output_free && pair_ready) begin
        frame_valid <= 1'b1;
        second_word <= !second_word;
        if (second_word) begin
          pair_ready <= 1'b0;
          if (last_read) begin
            last_loaded <= 1'b1;
          end else begin
            read_issue <= 1'b1;
            if (read_channel == LAST_CHANNEL) begin
              read_channel <= '0;
              read_line <= read_line + 5'd1;
            end else begin
              read_channel <= read_channel + 4'd1;
            end
          end
        end
      end else if (output_free) begin
        frame_valid <= 1'b0;
        if (last_loaded) begin
          streaming <= 1'b0;
          last_loaded <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stream_start) begin
      frame_data <= header;
    end else if (output_free && pair_ready) begin
      frame_data <= second_word ? word_high : word_low;
    end
  end

endmodule
