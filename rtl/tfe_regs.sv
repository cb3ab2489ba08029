// Register file

module tfe_regs
  import tfe_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // Access from the register port
  input  logic access_request,
  input  logic access_write,
  input  logic [15:0] access_address,
  input  logic [31:0] access_write_data,
  output logic access_done,
  output logic [31:0] access_read_data,

  // Settings
  output logic run,
  output logic recalibrate,
  output logic [4:0] table_length,
  output logic [19:0] timeout,
  output logic [15:0] beacon_pattern,
  output logic [15:0] beacon_period,
  output logic [15:0] pen_threshold,
  output logic pen_detected_only,

  // Slot table read port
  input  logic [3:0] table_index,
  output logic [18:0] table_entry,

  // Status
  input  logic frame_active,
  input  logic seed_pending,
  input  logic recalibrate_pending,
  input  logic streaming,
  input  logic last_bad,
  input  logic [3:0] current_entry,
  input  logic [4:0] current_line,
  input  logic [15:0] frames_started,
  input  logic [15:0] frames_streamed,
  input  logic [15:0] drops_busy,
  input  logic [15:0] drops_bad,
  input  logic [15:0] slots_retried,
  input  logic [15:0] slots_timed_out,

  // Slice configuration and readback
  input  logic slice_hold,
  output logic cfg_write,
  output logic [2:0] cfg_addr,
  output logic [15:0] cfg_data,
  output logic [3:0] rb_req,
  output logic [1:0] rb_bank,
  output logic [8:0] rb_addr,
  input  logic [3:0] rb_valid,
  input  logic [3:0][31:0] rb_data
);

  localparam logic [31:0] ID_VALUE = 32'h5446_4501;

  // Addresses within the low page
  localparam logic [5:0] ADDR_CONTROL = 6'h01;
  localparam logic [5:0] ADDR_TABLE_LENGTH = 6'h06;
  localparam logic [5:0] ADDR_TIMEOUT = 6'h07;
  localparam logic [5:0] ADDR_BEACON = 6'h08;
  localparam logic [5:0] ADDR_PEN_THRESHOLD = 6'h09;
  localparam logic [5:0] ADDR_TOUCH_FREQ = 6'h10;
  localparam logic [5:0] ADDR_PEN_FREQ = 6'h11;
  localparam logic [5:0] ADDR_MAG_SHIFT = 6'h12;
  localparam logic [5:0] ADDR_FILTER = 6'h13;
  localparam logic [5:0] ADDR_TOUCH_THRESHOLD = 6'h14;
  localparam logic [5:0] ADDR_LMS_THRESHOLD = 6'h15;

  logic [15:0] touch_freq;
  logic [15:0] pen_freq;
  logic [3:0] mag_shift;
  logic [3:0] iir_shift;
  logic [3:0] xtalk_shift;
  logic [15:0] touch_threshold;
  logic [15:0] lms_threshold;
  logic [18:0] slot_table [16];

  logic low_page;
  logic [5:0] offset;
  logic is_config;
  logic is_readback;
  logic [1:0] readback_slice;
  logic [1:0] readback_bank;
  logic [8:0] readback_word;
  logic readback_zero;
  logic readback_live;
  logic readback_sent;
  logic readback_issue;
  logic readback_return;
  logic write_now;
  logic [2:0] config_addr;
  logic [15:0] config_value;
  logic [31:0] register_value;
  logic [3:0] rb_valid_q;
  logic [3:0][31:0] rb_data_q;

  // Decode the address
  assign low_page = access_address[15:6] == '0;
  assign offset = access_address[5:0];
  assign is_config = low_page && offset[5:3] == 3'b010 && offset[2:0] <= 3'd5;
  assign is_readback = access_address[15:13] == 3'b100;
  assign readback_slice = access_address[12:11];
  assign readback_bank = access_address[10:9];
  assign readback_word = access_address[8:0];
  assign readback_zero = readback_bank == 2'd3 || (!readback_bank[1] && readback_word[8]);
  assign readback_live = is_readback && !readback_zero;

  // Writes and readbacks that reach the slices wait while a slot commit runs
  assign write_now = access_request && access_write && !(is_config && slice_hold);
  assign readback_issue = access_request && !access_write && readback_live && !readback_sent && !slice_hold;
  assign readback_return = readback_sent && rb_valid_q[readback_slice];

  always_comb begin
    if (access_write) begin
      access_done = write_now;
    end else begin
      access_done = access_request && (!readback_live || readback_return);
    end
  end

  // Settings
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run <= 1'b0;
      pen_detected_only <= 1'b0;
      table_length <= 5'd16;
      timeout <= 20'hFFFFF;
      beacon_pattern <= '0;
      beacon_period <= '0;
      pen_threshold <= '0;
      touch_freq <= '0;
      pen_freq <= '0;
      mag_shift <= '0;
      iir_shift <= 4'd4;
      xtalk_shift <= 4'd12;
      touch_threshold <= 16'hFFFF;
      lms_threshold <= 16'hFFFF;
    end else if (write_now && low_page) begin
      unique case (offset)
        ADDR_CONTROL: begin
          run <= access_write_data[0];
          pen_detected_only <= access_write_data[2];
        end
        ADDR_TABLE_LENGTH: begin
          table_length <= access_write_data[4:0];
        end
        ADDR_TIMEOUT: begin
          timeout <= access_write_data[19:0];
        end
        ADDR_BEACON: begin
          beacon_pattern <= access_write_data[15:0];
          beacon_period <= access_write_data[31:16];
        end
        ADDR_PEN_THRESHOLD: begin
          pen_threshold <= access_write_data[15:0];
        end
        ADDR_TOUCH_FREQ: begin
          touch_freq <= access_write_data[15:0];
        end
        ADDR_PEN_FREQ: begin
          pen_freq <= access_write_data[15:0];
        end
        ADDR_MAG_SHIFT: begin
          mag_shift <= access_write_data[3:0];
        end
        ADDR_FILTER: begin
          iir_shift <= access_write_data[3:0];
          xtalk_shift <= access_write_data[11:8];
        end
        ADDR_TOUCH_THRESHOLD: begin
          touch_threshold <= access_write_data[15:0];
        end
        ADDR_LMS_THRESHOLD: begin
          lms_threshold <= access_write_data[15:0];
        end
        default: begin
        end
      endcase
    end
  end

  // Pulse the seed request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      recalibrate <= 1'b0;
    end else begin
      recalibrate <= write_now && low_page && offset == ADDR_CONTROL && access_write_data[1];
    end
  end

  // Slot table, one clock gate for each entry
  for (genvar index = 0; index < 16; index++) begin : g_entry
    logic entry_write;
    logic entry_clk;
    logic [18:0] fields;

    assign entry_write = write_now && low_page && offset == 6'(32 + index);

    tfe_clock_gate u_gate (
      .clk(clk),
      .enable(entry_write),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        fields <= '0;
      end else begin
        fields <= access_write_data[18:0];
      end
    end

    assign slot_table[index] = fields;
  end

  assign table_entry = slot_table[table_index];

  // Forward slice settings as they are written
  always_comb begin
    unique case (offset)
      ADDR_TOUCH_FREQ: config_addr = CFG_TOUCH_FREQ;
      ADDR_PEN_FREQ: config_addr = CFG_PEN_FREQ;
      ADDR_MAG_SHIFT: config_addr = CFG_MAG_SHIFT;
      ADDR_FILTER: config_addr = CFG_FILTER;
      ADDR_TOUCH_THRESHOLD: config_addr = CFG_TOUCH_THRESHOLD;
      default: config_addr = CFG_LMS_THRESHOLD;
    endcase
  end

  always_comb begin
    unique case (offset)
      ADDR_MAG_SHIFT: config_value = {12'd0, access_write_data[3:0]};
      ADDR_FILTER: config_value = {4'd0, access_write_data[11:8], 4'd0, access_write_data[3:0]};
      default: config_value = access_write_data[15:0];
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_write <= 1'b0;
      cfg_addr <= '0;
      cfg_data <= '0;
    end else begin
      cfg_write <= write_now && is_config;
      if (write_now && is_config) begin
        cfg_addr <= config_addr;
        cfg_data <= config_value;
      end
    end
  end

  // Request a readback from the addressed slice
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rb_req <= '0;
      rb_bank <= '0;
      rb_addr <= '0;
      readback_sent <= 1'b0;
    end else begin
      rb_req <= '0;
      if (readback_issue) begin
        rb_req[readback_slice] <= 1'b1;
        rb_bank <= readback_bank;
        rb_addr <= readback_word;
        readback_sent <= 1'b1;
      end else if (readback_return) begin
        readback_sent <= 1'b0;
      end
    end
  end

  // Register the readback returns
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rb_valid_q <= '0;
    end else begin
      rb_valid_q <= rb_valid;
    end
  end

  always_ff @(posedge clk) begin
    rb_data_q <= rb_data;
  end

  // Read mux
  always_comb begin
    register_value = '0;
    if (low_page) begin
      unique casez (offset)
        6'h00: register_value = ID_VALUE;
        ADDR_CONTROL: register_value = {29'd0, pen_detected_only, recalibrate_pending, run};
        6'h02: register_value = {19'd0, current_line, current_entry, last_bad, streaming, seed_pending, frame_active};
        6'h03: register_value = {frames_streamed, frames_started};
        6'h04: register_value = {drops_bad, drops_busy};
        6'h05: register_value = {slots_timed_out, slots_retried};
        ADDR_TABLE_LENGTH: register_value = {27'd0, table_length};
        ADDR_TIMEOUT: register_value = {12'd0, timeout};
        ADDR_BEACON: register_value = {beacon_period, beacon_pattern};
        ADDR_PEN_THRESHOLD: register_value = {16'd0, pen_threshold};
        ADDR_TOUCH_FREQ: register_value = {16'd0, touch_freq};
        ADDR_PEN_FREQ: register_value = {16'd0, pen_freq};
        ADDR_MAG_SHIFT: register_value = {28'd0, mag_shift};
        ADDR_FILTER: register_value = {20'd0, xtalk_shift, 4'd0, iir_shift};
        ADDR_TOUCH_THRESHOLD: register_value = {16'd0, touch_threshold};
        ADDR_LMS_THRESHOLD: register_value = {16'd0, lms_threshold};
        6'b10????: register_value = {13'd0, slot_table[offset[3:0]]};
        default: register_value = '0;
      endcase
    end
  end

  always_comb begin
    if (!is_readback) begin
      access_read_data = register_value;
    end else if (readback_zero) begin
      access_read_data = '0;
    end else begin
      access_read_data = rb_data_q[readback_slice];
    end
  end

endmodule
