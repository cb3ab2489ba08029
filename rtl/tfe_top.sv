// Jubail-TFE top level

module tfe_top
  import tfe_pkg::*;
(
  // Clocks and resets
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic adc_clk,
  input  logic adc_rst_n,
  input  logic reg_clk,
  input  logic reg_rst_n,

  // ADC buses
  input  logic [47:0] adc0_data,
  input  logic adc0_valid,
  input  logic [47:0] adc1_data,
  input  logic adc1_valid,
  input  logic [47:0] adc2_data,
  input  logic adc2_valid,
  input  logic [47:0] adc3_data,
  input  logic adc3_valid,

  // AFE control
  output logic [4:0] afe_drive_sel,
  output logic afe_drive_en,
  output logic afe_beacon,
  output logic afe_slot_strobe,

  // Delta frame stream
  output logic [31:0] frame_data,
  output logic frame_valid,
  input  logic frame_ready,

  // Pen report
  output logic [63:0] pen_data,
  output logic pen_valid,

  // Register port
  input  logic reg_req,
  input  logic reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic reg_ack,
  output logic [31:0] reg_rdata,

  // Test
  input  logic scan_en,
  input  logic test_mode,
  input  logic [TOP_CHAINS-1:0] scan_in,
  output logic [TOP_CHAINS-1:0] scan_out
);

  logic core_reset_n;
  logic reg_reset_n;

  // Slice control, shared by all four slices
  logic slot_start;
  logic [1:0] slot_kind;
  logic [4:0] slot_line;
  logic [7:0] slot_length;
  logic slot_commit;
  logic slot_cancel;
  logic update_start;
  logic [3:0] update_pair;
  logic update_seed;
  logic cfg_write;
  logic [2:0] cfg_addr;
  logic [15:0] cfg_data;
  logic [1:0] rb_bank;
  logic [8:0] rb_addr;

  // Slice outputs, one per slice
  logic [3:0] rb_req;
  logic [3:0] rb_valid;
  logic [3:0][31:0] rb_data;
  logic [3:0] delta_valid;
  logic [3:0][4:0] delta_line;
  logic [3:0][3:0] delta_channel;
  logic [3:0][15:0] delta_data;
  logic [3:0] pen_valid_slice;
  logic [3:0][15:0] pen_peak;
  logic [3:0][3:0] pen_channel;
  logic [3:0][15:0] pen_left;
  logic [3:0][15:0] pen_right;
  logic [3:0][15:0] pen_first;
  logic [3:0][15:0] pen_last;
  logic [3:0] status_done;
  logic [3:0] status_error;

  // Register access
  logic access_request;
  logic access_write;
  logic [15:0] access_address;
  logic [31:0] access_write_data;
  logic access_done;
  logic [31:0] access_read_data;

  // Settings
  logic run;
  logic recalibrate;
  logic [4:0] table_length;
  logic [19:0] timeout;
  logic [15:0] beacon_pattern;
  logic [15:0] beacon_period;
  logic [15:0] pen_threshold;
  logic pen_detected_only;
  logic [3:0] table_index;
  logic [18:0] table_entry;

  // Scheduler events and status
  logic slice_hold;
  logic pen_accept;
  logic [15:0] frame_number;
  logic frame_start;
  logic frame_end;
  logic frame_seed;
  logic frame_closed;
  logic frame_complete;
  logic frame_active;
  logic seed_pending;
  logic recalibrate_pending;
  logic [3:0] entry;
  logic [15:0] frames_started;
  logic [15:0] slots_retried;
  logic [15:0] slots_timed_out;

  // Frame writer status and delta buffer ports
  logic streaming;
  logic last_bad;
  logic [15:0] frames_streamed;
  logic [15:0] drops_busy;
  logic [15:0] drops_bad;
  logic [3:0] sram_enable;
  logic [3:0] sram_write;
  logic [3:0][8:0] sram_address;
  logic [3:0][31:0] sram_write_data;
  logic [3:0][31:0] sram_read_data;

  // Resets of the top's own domains
  tfe_reset_sync u_core_reset_sync (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_reset_n)
  );

  tfe_reset_sync u_reg_reset_sync (
    .clk(reg_clk),
    .rst_n(reg_rst_n),
    .test_mode(test_mode),
    .rst_n_out(reg_reset_n)
  );

  // Sense slices

  tfe_slice u_slice0 (
    .adc_clk(adc_clk),
    .adc_rst_n(adc_rst_n),
    .adc_data(adc0_data),
    .adc_valid(adc0_valid),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .slot_start(slot_start),
    .slot_kind(slot_kind),
    .slot_line(slot_line),
    .slot_length(slot_length),
    .slot_commit(slot_commit),
    .slot_cancel(slot_cancel),
    .update_start(update_start),
    .update_pair(update_pair),
    .update_seed(update_seed),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .rb_req(rb_req[0]),
    .rb_bank(rb_bank),
    .rb_addr(rb_addr),
    .rb_valid(rb_valid[0]),
    .rb_data(rb_data[0]),
    .delta_valid(delta_valid[0]),
    .delta_line(delta_line[0]),
    .delta_channel(delta_channel[0]),
    .delta_data(delta_data[0]),
    .pen_valid(pen_valid_slice[0]),
    .pen_peak(pen_peak[0]),
    .pen_channel(pen_channel[0]),
    .pen_left(pen_left[0]),
    .pen_right(pen_right[0]),
    .pen_first(pen_first[0]),
    .pen_last(pen_last[0]),
    .status_done(status_done[0]),
    .status_error(status_error[0]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[0 * SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out(scan_out[0 * SLICE_CHAINS +: SLICE_CHAINS])
  );

  tfe_slice u_slice1 (
    .adc_clk(adc_clk),
    .adc_rst_n(adc_rst_n),
    .adc_data(adc1_data),
    .adc_valid(adc1_valid),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .slot_start(slot_start),
    .slot_kind(slot_kind),
    .slot_line(slot_line),
    .slot_length(slot_length),
    .slot_commit(slot_commit),
    .slot_cancel(slot_cancel),
    .update_start(update_start),
    .update_pair(update_pair),
    .update_seed(update_seed),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .rb_req(rb_req[1]),
    .rb_bank(rb_bank),
    .rb_addr(rb_addr),
    .rb_valid(rb_valid[1]),
    .rb_data(rb_data[1]),
    .delta_valid(delta_valid[1]),
    .delta_line(delta_line[1]),
    .delta_channel(delta_channel[1]),
    .delta_data(delta_data[1]),
    .pen_valid(pen_valid_slice[1]),
    .pen_peak(pen_peak[1]),
    .pen_channel(pen_channel[1]),
    .pen_left(pen_left[1]),
    .pen_right(pen_right[1]),
    .pen_first(pen_first[1]),
    .pen_last(pen_last[1]),
    .status_done(status_done[1]),
    .status_error(status_error[1]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[1 * SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out(scan_out[1 * SLICE_CHAINS +: SLICE_CHAINS])
  );

  tfe_slice u_slice2 (
    .adc_clk(adc_clk),
    .adc_rst_n(adc_rst_n),
    .adc_data(adc2_data),
    .adc_valid(adc2_valid),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .slot_start(slot_start),
    .slot_kind(slot_kind),
    .slot_line(slot_line),
    .slot_length(slot_length),
    .slot_commit(slot_commit),
    .slot_cancel(slot_cancel),
    .update_start(update_start),
    .update_pair(update_pair),
    .update_seed(update_seed),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .rb_req(rb_req[2]),
    .rb_bank(rb_bank),
    .rb_addr(rb_addr),
    .rb_valid(rb_valid[2]),
    .rb_data(rb_data[2]),
    .delta_valid(delta_valid[2]),
    .delta_line(delta_line[2]),
    .delta_channel(delta_channel[2]),
    .delta_data(delta_data[2]),
    .pen_valid(pen_valid_slice[2]),
    .pen_peak(pen_peak[2]),
    .pen_channel(pen_channel[2]),
    .pen_left(pen_left[2]),
    .pen_right(pen_right[2]),
    .pen_first(pen_first[2]),
    .pen_last(pen_last[2]),
    .status_done(status_done[2]),
    .status_error(status_error[2]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[2 * SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out(scan_out[2 * SLICE_CHAINS +: SLICE_CHAINS])
  );

  tfe_slice u_slice3 (
    .adc_clk(adc_clk),
    .adc_rst_n(adc_rst_n),
    .adc_data(adc3_data),
    .adc_valid(adc3_valid),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .slot_start(slot_start),
    .slot_kind(slot_kind),
    .slot_line(slot_line),
    .slot_length(slot_length),
    .slot_commit(slot_commit),
    .slot_cancel(slot_cancel),
    .update_start(update_start),
    .update_pair(update_pair),
    .update_seed(update_seed),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .rb_req(rb_req[3]),
    .rb_bank(rb_bank),
    .rb_addr(rb_addr),
    .rb_valid(rb_valid[3]),
    .rb_data(rb_data[3]),
    .delta_valid(delta_valid[3]),
    .delta_line(delta_line[3]),
    .delta_channel(delta_channel[3]),
    .delta_data(delta_data[3]),
    .pen_valid(pen_valid_slice[3]),
    .pen_peak(pen_peak[3]),
    .pen_channel(pen_channel[3]),
    .pen_left(pen_left[3]),
    .pen_right(pen_right[3]),
    .pen_first(pen_first[3]),
    .pen_last(pen_last[3]),
    .status_done(status_done[3]),
    .status_error(status_error[3]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[3 * SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out(scan_out[3 * SLICE_CHAINS +: SLICE_CHAINS])
  );

  // Top scan chains are stitched by the flow
  assign scan_out[TOP_CHAINS - 1 : 4 * SLICE_CHAINS] = '0;

  // Register port and register file
  tfe_reg_port u_reg_port (
    .reg_clk(reg_clk),
    .reg_rst_n(reg_reset_n),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .access_request(access_request),
    .access_write(access_write),
    .access_address(access_address),
    .access_write_data(access_write_data),
    .access_done(access_done),
    .access_read_data(access_read_data),
    .core_rst_n_raw(core_rst_n),
    .reg_rst_n_raw(reg_rst_n)
  );

  tfe_regs u_regs (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .access_request(access_request),
    .access_write(access_write),
    .access_address(access_address),
    .access_write_data(access_write_data),
    .access_done(access_done),
    .access_read_data(access_read_data),
    .run(run),
    .recalibrate(recalibrate),
    .table_length(table_length),
    .timeout(timeout),
    .beacon_pattern(beacon_pattern),
    .beacon_period(beacon_period),
    .pen_threshold(pen_threshold),
    .pen_detected_only(pen_detected_only),
    .table_index(table_index),
    .table_entry(table_entry),
    .frame_active(frame_active),
    .seed_pending(seed_pending),
    .recalibrate_pending(recalibrate_pending),
    .streaming(streaming),
    .last_bad(last_bad),
    .current_entry(entry),
    .current_line(slot_line),
    .frames_started(frames_started),
    .frames_streamed(frames_streamed),
    .drops_busy(drops_busy),
    .drops_bad(drops_bad),
    .slots_retried(slots_retried),
    .slots_timed_out(slots_timed_out),
    .slice_hold(slice_hold),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .rb_req(rb_req),
    .rb_bank(rb_bank),
    .rb_addr(rb_addr),
    .rb_valid(rb_valid),
    .rb_data(rb_data)
  );

  // Slot scheduler
  tfe_slot_scheduler u_scheduler (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .run(run),
    .recalibrate(recalibrate),
    .table_length(table_length),
    .timeout(timeout),
    .beacon_pattern(beacon_pattern),
    .beacon_period(beacon_period),
    .table_index(table_index),
    .table_entry(table_entry),
    .slot_start(slot_start),
    .slot_kind(slot_kind),
    .slot_line(slot_line),
    .slot_length(slot_length),
    .slot_commit(slot_commit),
    .slot_cancel(slot_cancel),
    .update_start(update_start),
    .update_pair(update_pair),
    .update_seed(update_seed),
    .status_done(status_done),
    .status_error(status_error),
    .slice_hold(slice_hold),
    .afe_drive_sel(afe_drive_sel),
    .afe_drive_en(afe_drive_en),
    .afe_beacon(afe_beacon),
    .afe_slot_strobe(afe_slot_strobe),
    .pen_accept(pen_accept),
    .frame_number(frame_number),
    .frame_start(frame_start),
    .frame_end(frame_end),
    .frame_seed(frame_seed),
    .frame_closed(frame_closed),
    .frame_complete(frame_complete),
    .frame_active(frame_active),
    .seed_pending(seed_pending),
    .recalibrate_pending(recalibrate_pending),
    .entry(entry),
    .frames_started(frames_started),
    .slots_retried(slots_retried),
    .slots_timed_out(slots_timed_out)
  );

  // Pen centroid
  tfe_pen_centroid u_centroid (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .pen_valid(pen_valid_slice),
    .pen_peak(pen_peak),
    .pen_channel(pen_channel),
    .pen_left(pen_left),
    .pen_right(pen_right),
    .pen_first(pen_first),
    .pen_last(pen_last),
    .accept(pen_accept),
    .entry(entry),
    .frame_number(frame_number),
    .threshold(pen_threshold),
    .detected_only(pen_detected_only),
    .report(pen_data),
    .report_valid(pen_valid)
  );

  // Frame writer and delta buffer
  tfe_frame_writer u_frame_writer (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .frame_start(frame_start),
    .frame_end(frame_end),
    .frame_seed(frame_seed),
    .frame_number(frame_number),
    .update_start(update_start),
    .frame_closed(frame_closed),
    .frame_complete(frame_complete),
    .delta_valid(delta_valid[0]),
    .delta_line(delta_line[0]),
    .delta_channel(delta_channel[0]),
    .delta_data(delta_data),
    .sram_enable(sram_enable),
    .sram_write(sram_write),
    .sram_address(sram_address),
    .sram_write_data(sram_write_data),
    .sram_read_data(sram_read_data),
    .frame_data(frame_data),
    .frame_valid(frame_valid),
    .frame_ready(frame_ready),
    .streaming(streaming),
    .last_bad(last_bad),
    .frames_streamed(frames_streamed),
    .drops_busy(drops_busy),
    .drops_bad(drops_bad)
  );

  tfe_sram_512x32 u_delta0 (
    .clk(core_clk),
    .enable(sram_enable[0]),
    .write(sram_write[0]),
    .address(sram_address[0]),
    .write_data(sram_write_data[0]),
    .read_data(sram_read_data[0])
  );

  tfe_sram_512x32 u_delta1 (
    .clk(core_clk),
    .enable(sram_enable[1]),
    .write(sram_write[1]),
    .address(sram_address[1]),
    .write_data(sram_write_data[1]),
    .read_data(sram_read_data[1])
  );

  tfe_sram_512x32 u_delta2 (
    .clk(core_clk),
    .enable(sram_enable[2]),
    .write(sram_write[2]),
    .address(sram_address[2]),
    .write_data(sram_write_data[2]),
    .read_data(sram_read_data[2])
  );

  tfe_sram_512x32 u_delta3 (
    .clk(core_clk),
    .enable(sram_enable[3]),
    .write(sram_write[3]),
    .address(sram_address[3]),
    .write_data(sram_write_data[3]),
    .read_data(sram_read_data[3])
  );

  // The slices deliver their deltas in lock-step
  for (genvar slice = 1; slice < 4; slice++) begin : g_lock_step
    assert property (@(posedge core_clk) disable iff (!core_reset_n)
      delta_valid[slice] == delta_valid[0]
      && (!delta_valid[0] || (delta_line[slice] == delta_line[0] && delta_channel[slice] == delta_channel[0])));
  end

endmodule
