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

endmodule
