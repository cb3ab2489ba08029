# Sense slice, scan shift mode

source /opt/signoff/sdc.tcl

# Clocks, each from its own port
create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_clock -name adc_clk -period 40.0 [get_ports adc_clk]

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

# Shift with the clock gates open and the reset synchronizers bypassed
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
# Every output drives a route of the top, up to 2 mm from slice 3 to the
# centroid unit, so the port buffers are sized for 0.45 pF
set_load 0.450 [all_outputs]

set core_outside [at_mean_arrival core_clk]
set adc_outside [at_mean_arrival adc_clk]

# Scan chains
#
# The tester drives scan_in and strobes scan_out through the chip's pads, and
# each side of the 40 ns shift cycle gets 16 ns at the top's west pins. A slice
# chain crosses up to 3.8 mm of the top to reach slice 3 (1.5 ns buffered) and a
# port buffer, so both budgets are 18.0 ns at the slice pins. Chains 0 to 7
# shift on core_clk and chain 8 on adc_clk.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay -max 18.0 {*}$core_outside $core_scan_in
set_input_delay -min 0.0 {*}$core_outside $core_scan_in
set_output_delay -max 18.0 {*}$core_outside $core_scan_out
set_output_delay -min 0.0 {*}$core_outside $core_scan_out
set_input_delay -max 18.0 {*}$adc_outside [get_ports {scan_in[8]}]
set_input_delay -min 0.0 {*}$adc_outside [get_ports {scan_in[8]}]
set_output_delay -max 18.0 {*}$adc_outside [get_ports {scan_out[8]}]
set_output_delay -min 0.0 {*}$adc_outside [get_ports {scan_out[8]}]

# Top-side interface on core_clk, with the functional budgets
set core_inputs [get_ports {slot_* update_* cfg_* rb_req rb_bank* rb_addr*}]
set core_outputs [get_ports {rb_valid rb_data* delta_* pen_* status_*}]
set_input_delay -max 5.2 {*}$core_outside $core_inputs
set_input_delay -min 0.0 {*}$core_outside $core_inputs
set_output_delay -max 4.6 {*}$core_outside $core_outputs
set_output_delay -min 0.0 {*}$core_outside $core_outputs

# ADC bus on adc_clk
#
# In shift mode the tester drives the ADC bus too, so it gets the scan budget
# (the functional 68 ns would not fit the 40 ns cycle)
set adc_inputs [get_ports {adc_data* adc_valid}]
set_input_delay -max 18.0 {*}$adc_outside $adc_inputs
set_input_delay -min 0.0 {*}$adc_outside $adc_inputs

# Resets
# In test mode the resets reach every register directly. They stay
# asynchronous, so the paths get a bound instead of recovery and removal checks.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports {core_rst_n adc_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n adc_rst_n}]

# Crossings from adc_clk to core_clk
# No chain mixes the clocks, but the functional crossings into core_clk logic
# that does not take a scan input remain. The sample FIFO holds each word until
# its Gray-coded pointer has crossed, so these paths need a bound, not a hold
# check. Every adc_clk register takes its scan input in this mode, so no path
# runs the other way and none is constrained.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks adc_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks adc_clk] -to [get_clocks core_clk]
