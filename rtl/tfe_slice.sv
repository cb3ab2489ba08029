// Sense slice

module tfe_slice
  import tfe_pkg::*;
(
  // ADC bus
  input  logic adc_clk,
  input  logic adc_rst_n,
  input  logic [47:0] adc_data,
  input  logic adc_valid,

  // Core clock and reset
  input  logic core_clk,
  input  logic core_rst_n,

  // Slot control
  input  logic slot_start,
  input  logic [1:0] slot_kind,
  input  logic [4:0] slot_line,
  input  logic [7:0] slot_length,
  input  logic slot_commit,
  input  logic slot_cancel,

  // Node update
  input  logic update_start,
  input  logic [3:0] update_pair,
  input  logic update_seed,

  // Configuration writes
  input  logic cfg_write,
  input  logic [2:0] cfg_addr,
  input  logic [15:0] cfg_data,

  // SRAM readback
  input  logic rb_req,
  input  logic [1:0] rb_bank,
  input  logic [8:0] rb_addr,
  output logic rb_valid,
  output logic [31:0] rb_data,

  // Deltas
  output logic delta_valid,
  output logic [4:0] delta_line,
  output logic [3:0] delta_channel,
  output logic [15:0] delta_data,

  // Local pen peak
  output logic pen_valid,
  output logic [15:0] pen_peak,
  output logic [3:0] pen_channel,
  output logic [15:0] pen_left,
  output logic [15:0] pen_right,
  output logic [15:0] pen_first,
  output logic [15:0] pen_last,

  // Slot status
  output logic status_done,
  output logic status_error,

  // Test
  input  logic scan_en,
  input  logic test_mode,
  input  logic [SLICE_CHAINS-1:0] scan_in,
  output logic [SLICE_CHAINS-1:0] scan_out
);

endmodule
