# Top level, functional mode

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name core_clk -period 8.695 [get_ports core_clk]
create_clock -name adc_clk -period 166.666 [get_ports adc_clk]
create_clock -name reg_clk -period 41.666 [get_ports reg_clk]

set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Transition limits
# Data pins stay under 1.26 ns, the slow tables' next-to-last index, so that no
# delay is read from the tables' coarse last segment
set_max_transition 1.26 [current_design]
set_max_transition 0.5 -clock_path [all_clocks]

# Test controls held off in functional mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

set core_outside [at_mean_arrival core_clk]
set adc_outside [at_mean_arrival adc_clk]
set reg_outside [at_mean_arrival reg_clk]

# AFE control on core_clk
set afe_outputs [get_ports {afe_drive_sel* afe_drive_en afe_beacon afe_slot_strobe}]
set_output_delay -max 3.5 {*}$core_outside $afe_outputs
set_output_delay -min 0.0 {*}$core_outside $afe_outputs

# Delta frame stream and pen report on core_clk
set stream_outputs [get_ports {frame_data* frame_valid pen_data* pen_valid}]
set_output_delay -max 4.8 {*}$core_outside $stream_outputs
set_output_delay -min 0.0 {*}$core_outside $stream_outputs
set_input_delay -max 4.3 {*}$core_outside [get_ports frame_ready]
set_input_delay -min 0.0 {*}$core_outside [get_ports frame_ready]

# Register port on reg_clk
set reg_inputs [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set reg_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay -max 18.8 {*}$reg_outside $reg_inputs
set_input_delay -min 0.0 {*}$reg_outside $reg_inputs
set_output_delay -max 18.8 {*}$reg_outside $reg_outputs
set_output_delay -min 0.0 {*}$reg_outside $reg_outputs

# ADC buses on adc_clk
set adc_inputs [get_ports {adc0_* adc1_* adc2_* adc3_*}]
set_input_delay -max 67.0 {*}$adc_outside $adc_inputs
set_input_delay -min 0.0 {*}$adc_outside $adc_inputs

# Resets
# The three resets are asynchronous and released through tfe_reset_sync in
# every partition, so the paths from the ports get a bound instead of recovery
# and removal checks.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports {core_rst_n adc_rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n adc_rst_n reg_rst_n}]

# Crossings between reg_clk and core_clk
# The register port synchronizes its request and acknowledge through tfe_sync
# and holds the address and data registers until the other side has seen them,
# so these paths need a bound, not a hold check.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]

# Scan ports
#
# Bits 9k to 9k+8 belong to slice k, whose last chain shifts on adc_clk. Bits
# 36 to 41 are the top's core_clk chains and bit 42 its reg_clk chain. The
# budgets are those of shift mode, where the derivation is given.
for {set bit 0} {$bit < 43} {incr bit} {
  if {$bit == 42} {
    set outside $reg_outside
  } elseif {$bit < 36 && $bit % 9 == 8} {
    set outside $adc_outside
  } else {
    set outside $core_outside
  }
  set_input_delay -max 16.0 {*}$outside [get_ports "scan_in\[$bit\]"]
  set_input_delay -min 0.0 {*}$outside [get_ports "scan_in\[$bit\]"]
  set_output_delay -max 16.0 {*}$outside [get_ports "scan_out\[$bit\]"]
  set_output_delay -min 0.0 {*}$outside [get_ports "scan_out\[$bit\]"]
}

# The scan ports carry no data while scan_en is 0. Shift mode times them.
set_false_path -from [get_ports scan_in*]
set_false_path -to [get_ports scan_out*]
