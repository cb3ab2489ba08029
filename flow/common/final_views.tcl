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

# Give the view's pins the limits of the cells on their ports
source $::env(TFE_FLOW)/common/boundary_limits.tcl
boundary_limits $lib $corner

set lef $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
write_abstract_lef -bloat_occupied_layers $lef.raw

# Give each port the antenna areas of the cell pins on its net. Without
# them the top's antenna repair and check_antennas skip every net that
# ends at the slice's pins.
source $::env(TFE_FLOW)/common/antenna_areas.tcl
set port_areas [port_areas [ord::get_db_block] [cell_pin_areas [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)]]]
set source [open $lef.raw]
set file [open $lef w]
set pending 0
set gate_pins 0
foreach line [split [string trimright [read $source] "\n"] "\n"] {
  if {[regexp {^  PIN (\S+)$} $line -> pin]} {
    set pending [dict exists $port_areas $pin]
  } elseif {$pending && [regexp {^    PORT} $line]} {
    lassign [dict get $port_areas $pin] gate diff
    put_port_areas $file $gate $diff
    incr gate_pins [expr {$gate > 0}]
    set pending 0
  }
  puts $file $line
}
close $source
close $file
file delete $lef.raw
if {$gate_pins == 0} {
  utl::error FLW 974 "Views: no pin of $lef got a gate area"
}
puts "Views: wrote $lib and $::env(DESIGN_NAME).lef from 6_final, $gate_pins pins with a gate area"
