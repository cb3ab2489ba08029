# Top-level floorplan settings

# Outline: a 2.2:1 rectangle less the fuse-bank keep-out at the south-east
# corner, one sixth of the width and one third of the height
set floorplan(aspect_ratio) 2.2
set floorplan(keepout_width) [expr {1.0 / 6}]
set floorplan(keepout_height) [expr {1.0 / 3}]
set floorplan(margin_x) 15.36
set floorplan(margin_y) 15.12
set floorplan(utilization_low) 0.0
set floorplan(utilization_high) 0.62

# Slices, west to east, with plain channels of at most 40 um
set floorplan(slices) {u_slice0 u_slice1 u_slice2 u_slice3}
set floorplan(channel) 40.0
set floorplan(edge_channel) 20.0
# The ADC buses run along the south edge from their pins to the slices, with
# the hold buffers that the ADC input budget needs (about 180 a slice). At
# 20 um they overflowed global routing and spilled over the slices.
set floorplan(south_channel) 60.0

# Delta SRAMs north of slices 0 to 2, pins facing south onto the top's logic
set floorplan(deltas) {u_delta0/u_macro u_delta2/u_macro u_delta1/u_macro u_delta3/u_macro}
set floorplan(frame_density) 0.4
set floorplan(frame_min_height) 37.8
set floorplan(macro_halo) 7.56
set floorplan(row_min_width) 30.0
set floorplan(orientations) {
  u_slice0 R0 u_slice1 R0 u_slice2 R0 u_slice3 R0
  u_delta0/u_macro R0 u_delta1/u_macro R0 u_delta2/u_macro R0 u_delta3/u_macro R0
}

# Layers
set floorplan(top_signal_layer) Metal5
set floorplan(supply_pin_layer) TopMetal2

# Pins
set floorplan(adc_pin_margin) 20.0
set floorplan(clock_pin_span) 40.0
set pins(afe) {afe_drive_sel* afe_drive_en afe_beacon afe_slot_strobe}
set pins(north) {core_rst_n reg_rst_n frame_* pen_* reg_*}
set pins(west) {scan_en test_mode scan_in* scan_out*}

# Scan chains of the top's own registers, by clock port
set scan(chains) {core_clk {36 37 38 39 40 41} reg_clk {42}}
set scan(max_length) 500
