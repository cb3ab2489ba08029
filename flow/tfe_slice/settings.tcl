# Sense slice floorplan settings

# Core size, with cells and macros over the core
set floorplan(utilization) 0.52
set floorplan(utilization_low) 0.51
set floorplan(utilization_high) 0.62
set floorplan(margin_x) 15.36
set floorplan(margin_y) 15.12

# Macros
set floorplan(node_even) u_node_even/u_macro
set floorplan(node_odd) u_node_odd/u_macro
set floorplan(raw) u_raw/u_macro
set floorplan(orientations) {u_node_even/u_macro MX u_node_odd/u_macro MX u_raw/u_macro R0}
set floorplan(adc_pin_gap) 70.08
set floorplan(bank_channel) 9.6
set floorplan(macro_halo) 7.56
set floorplan(row_min_width) 30.0

# Node-update band between the banks and the raw bank
set floorplan(pipeline_cells) u_node_update/*
set floorplan(pipeline_density) 0.6
set floorplan(pipeline_min_height) 37.8

# Layers
set floorplan(top_signal_layer) Metal5
set floorplan(supply_pin_layer) TopMetal1

# Pins
set pins(south) {adc_data* adc_valid adc_clk adc_rst_n}

# Scan chains by clock port
set scan(chains) {core_clk {0 1 2 3 4 5 6 7} adc_clk {8}}
set scan(max_length) 500
