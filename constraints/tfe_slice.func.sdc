# Sense slice, functional mode

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name core_clk -period 8.695 [get_ports core_clk]
create_clock -name adc_clk -period 166.666 [get_ports adc_clk]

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
# Every output drives a route of the top, up to 2 mm from slice 3 to the
# centroid unit, so the port buffers are sized for 0.45 pF
set_load 0.450 [all_outputs]

set core_outside [at_mean_arrival core_clk]
set adc_outside [at_mean_arrival adc_clk]

# Top-side interface on core_clk
#
# The budgets come from the flat path at the slow corner. A top register's
# clock-to-output and 2 mm of buffered wire take 1.9 ns, and a register at the
# slice's pin needs 0.6 ns (port buffer and setup). With 0.7 ns of skew allowed
# between the levels, the two sides need 2.6 + 0.6 ns of the 8.43 ns left after
# uncertainty, and each side gets half of the 5.2 ns to spare. Inputs therefore
# arrive 2.6 + 2.6 = 5.2 ns after the mean clock arrival. For outputs, the
# slice's clock-to-output and port buffer take 1.0 ns, and the wire, the top's
# setup and the skew take 0.8 + 0.3 + 0.7 = 1.8 ns, so outputs are due
# 1.8 + 2.8 = 4.6 ns before the edge.
set core_inputs [get_ports {slot_* update_* cfg_* rb_req rb_bank* rb_addr*}]
set core_outputs [get_ports {rb_valid rb_data* delta_* pen_* status_*}]
set_input_delay -max 5.2 {*}$core_outside $core_inputs
set_input_delay -min 0.0 {*}$core_outside $core_inputs
set_output_delay -max 4.6 {*}$core_outside $core_outputs
set_output_delay -min 0.0 {*}$core_outside $core_outputs

# ADC bus on adc_clk
#
# The top's budget is 67 ns at its south pins. Slice 3 sits highest, so its bus
# crosses about 620 um of the top (0.4 ns buffered) plus a port buffer, which
# gives 68.0 ns at the slice pins.
set adc_inputs [get_ports {adc_data* adc_valid}]
set_input_delay -max 68.0 {*}$adc_outside $adc_inputs
set_input_delay -min 0.0 {*}$adc_outside $adc_inputs

# Resets
# Both resets are asynchronous and released through tfe_reset_sync, so the
# paths from the ports get a bound instead of recovery and removal checks.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports {core_rst_n adc_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n adc_rst_n}]

# Crossings between adc_clk and core_clk
# The sample FIFO passes Gray-coded pointers through tfe_sync and holds each
# word until its pointer has crossed, so these paths need a bound, not a hold
# check.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks adc_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks adc_clk] -to [get_clocks core_clk]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks adc_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks adc_clk]

# Scan ports
#
# Chains 0 to 7 shift on core_clk and chain 8 on adc_clk. The budgets are those
# of shift mode, where the derivation is given.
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

# The scan ports carry no data while scan_en is 0. Shift mode times them.
set_false_path -from [get_ports scan_in*]
set_false_path -to [get_ports scan_out*]
