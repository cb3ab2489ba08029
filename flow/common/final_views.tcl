# Hardened views of the routed slice

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(TFE_FLOW)/common/final_parasitics.tcl

# Read the functional constraints without their driving cells. The view's
# arcs must start at the pins, and a driver's delay folded into the clock
# pin's arcs would move every clock-to-output and hide hold at the top.
set ::clock_tree_built 1
rename set_driving_cell tfe_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $::env(PROJECT_ROOT)/constraints/$::env(DESIGN_NAME).func.sdc
rename set_driving_cell {}
rename tfe_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]
read_spef $spef

# Write the timing view of the one corner that this session has loaded
set lib $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner $lib
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
puts "Views: wrote $lib and $::env(DESIGN_NAME).lef from 6_final"
