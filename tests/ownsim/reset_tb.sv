// Four-state reset bench

`timescale 1ns/1ps

module reset_tb;

  localparam real CORE_HALF_NS = 8.695 / 2;
  localparam real ADC_HALF_NS = 166.666 / 2;
  localparam real REG_HALF_NS = 41.666 / 2;
  localparam real CORE_RESET_NS = 1000.0;
  localparam real ADC_RESET_NS = 1000.0;
  localparam real REG_RESET_NS = 250.0;
  localparam real UNKNOWN_START_NS = 300.0;
  localparam int IDLE_CYCLES = 500;

  // Clocks run from the start, every other input starts unknown
  logic core_clk = 1'b0;
  logic adc_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic core_rst_n = 1'bx;
  logic adc_rst_n = 1'bx;
  logic reg_rst_n = 1'bx;
  logic [47:0] adc0_data = 'x;
  logic adc0_valid = 1'bx;
  logic [47:0] adc1_data = 'x;
  logic adc1_valid = 1'bx;
  logic [47:0] adc2_data = 'x;
  logic adc2_valid = 1'bx;
  logic [47:0] adc3_data = 'x;
  logic adc3_valid = 1'bx;
  logic frame_ready = 1'bx;
  logic reg_req = 1'bx;
  logic reg_we = 1'bx;
  logic [15:0] reg_addr = 'x;
  logic [31:0] reg_wdata = 'x;
  logic scan_en = 1'bx;
  logic test_mode = 1'bx;
  logic [tfe_pkg::TOP_CHAINS-1:0] scan_in = 'x;

  wire [4:0] afe_drive_sel;
  wire afe_drive_en;
  wire afe_beacon;
  wire afe_slot_strobe;
  wire [31:0] frame_data;
  wire frame_valid;
  wire [63:0] pen_data;
  wire pen_valid;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire [tfe_pkg::TOP_CHAINS-1:0] scan_out;

  bit watching = 1'b0;
  string phase = "start";
  int unknown_samples = 0;
  int phase_unknown = 0;
  int failures = 0;

  always #(CORE_HALF_NS) core_clk = ~core_clk;
  always #(ADC_HALF_NS) adc_clk = ~adc_clk;
  always #(REG_HALF_NS) reg_clk = ~reg_clk;

  tfe_top dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .adc_clk(adc_clk),
    .adc_rst_n(adc_rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .adc0_data(adc0_data),
    .adc0_valid(adc0_valid),
    .adc1_data(adc1_data),
    .adc1_valid(adc1_valid),
    .adc2_data(adc2_data),
    .adc2_valid(adc2_valid),
    .adc3_data(adc3_data),
    .adc3_valid(adc3_valid),
    .afe_drive_sel(afe_drive_sel),
    .afe_drive_en(afe_drive_en),
    .afe_beacon(afe_beacon),
    .afe_slot_strobe(afe_slot_strobe),
    .frame_data(frame_data),
    .frame_valid(frame_valid),
    .frame_ready(frame_ready),
    .pen_data(pen_data),
    .pen_valid(pen_valid),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Test each control output on its own with a reduction, because $isunknown
  // in Icarus is wrong on a concatenation
  function automatic int unknown(input logic [4:0] value, input string name, input bit report);
    if ((^value) !== 1'bx)
      return 0;
    if (report)
      $display("reset_sim: %0.1f ns, %s: %s is unknown", $realtime, phase, name);
    return 1;
  endfunction

  function automatic int unknown_outputs(input bit report);
    return unknown(afe_drive_sel, "afe_drive_sel", report)
         + unknown(afe_drive_en, "afe_drive_en", report)
         + unknown(afe_beacon, "afe_beacon", report)
         + unknown(afe_slot_strobe, "afe_slot_strobe", report)
         + unknown(frame_valid, "frame_valid", report)
         + unknown(pen_valid, "pen_valid", report)
         + unknown(reg_ack, "reg_ack", report);
  endfunction

  // Sample on the falling edges of both output clocks once the first reset is over
  task automatic sample();
    int count;
    count = unknown_outputs(phase_unknown < 10);
    unknown_samples += count;
    phase_unknown += count;
  endtask

  always @(negedge core_clk) if (watching) sample();
  always @(negedge reg_clk) if (watching) sample();

  task automatic idle_inputs();
    adc0_data = '0;
    adc0_valid = 1'b0;
    adc1_data = '0;
    adc1_valid = 1'b0;
    adc2_data = '0;
    adc2_valid = 1'b0;
    adc3_data = '0;
    adc3_valid = 1'b0;
    frame_ready = 1'b1;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
  endtask

  task automatic end_phase();
    $display("reset_sim: %0.1f ns, %s: %0d unknown output samples", $realtime, phase, phase_unknown);
    if (phase_unknown != 0)
      failures++;
    phase_unknown = 0;
  endtask

  task automatic idle(input string name);
    phase = name;
    #1;
    sample();
    repeat (IDLE_CYCLES) @(posedge core_clk);
    end_phase();
  endtask

  task automatic single_reset(input int domain);
    string name;
    name = domain == 0 ? "core_rst_n" : domain == 1 ? "adc_rst_n" : "reg_rst_n";
    phase = {name, " alone"};
    $display("reset_sim: %0.1f ns, asserting %s alone", $realtime, name);
    if (domain == 0) begin
      core_rst_n = 1'b0;
      #(CORE_RESET_NS);
      core_rst_n = 1'b1;
    end else if (domain == 1) begin
      adc_rst_n = 1'b0;
      #(ADC_RESET_NS);
      adc_rst_n = 1'b1;
    end else begin
      reg_rst_n = 1'b0;
      #(REG_RESET_NS);
      reg_rst_n = 1'b1;
    end
    end_phase();
    idle({"idle after ", name});
  endtask

  initial begin
    int unknown_at_start;
    $display("reset_sim: inputs unknown, clocks running");
    #(UNKNOWN_START_NS);

    // Check that the unknown start reaches the outputs
    unknown_at_start = unknown_outputs(1'b1);
    $display("reset_sim: %0.1f ns, %0d of 7 control outputs unknown before reset", $realtime, unknown_at_start);
    if (unknown_at_start == 0) begin
      $display("reset_sim: the unknown start did not reach any control output");
      failures++;
    end

    // Assert all three resets for their minimum lengths, or with +first=core
    // only core_rst_n, which alone must clear every control output
    idle_inputs();
    if ($test$plusargs("first=core")) begin
      $display("reset_sim: %0.1f ns, asserting core_rst_n only", $realtime);
      phase = "core_rst_n from unknown";
      adc_rst_n = 1'b1;
      reg_rst_n = 1'b1;
      core_rst_n = 1'b0;
      #(CORE_RESET_NS);
      core_rst_n = 1'b1;
    end else begin
      $display("reset_sim: %0.1f ns, asserting all resets", $realtime);
      phase = "all resets";
      core_rst_n = 1'b0;
      adc_rst_n = 1'b0;
      reg_rst_n = 1'b0;
      fork
        #(CORE_RESET_NS) core_rst_n = 1'b1;
        #(ADC_RESET_NS) adc_rst_n = 1'b1;
        #(REG_RESET_NS) reg_rst_n = 1'b1;
      join
    end
    watching = 1'b1;
    idle("idle after first reset");

    // Show a register of an ECO that drives no output of its own
`ifdef PROBE_REGISTER
    $display("reset_sim: %0.1f ns, probed register after the first reset: %b", $realtime, `PROBE_REGISTER);
    if (`PROBE_REGISTER !== 1'b0)
      failures++;
`endif

    // Reset each domain on its own
    for (int domain = 0; domain < 3; domain++)
      single_reset(domain);

    $display("reset_sim: bench: done, %0d unknown output samples, %0d failures", unknown_samples, failures);
    $finish;
  end

endmodule
