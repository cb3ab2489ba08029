# Sense slice power grid

source $::env(TFE_FLOW)/generated/rules.tcl

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Cell rails and TopMetal1 straps, which are the slice's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 50.4 -offset 12.6 -spacing 23.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Metal5 straps over each SRAM to its Metal4 supply pins. Each strap is centred
# between two reserved tracks, counted from the die edge.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set strap_width $rule(strap_max_width)
set strap_pitch [expr {8 * $rule(reserved_pitch)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set bottom [expr {double([[$inst getBBox] yMin]) / $dbu}]
  set centre [expr {$rule(metal5_offset) + $rule(reserved_pitch) / 2}]
  set first [expr {$centre + ceil(($bottom - $centre) / $rule(reserved_pitch) + 1) * $rule(reserved_pitch)}]
  set offset [expr {$first - $bottom - $strap_width / 2}]
  define_pdn_grid -name sram_$name -macro -instances "^$name\$" -voltage_domains CORE -halo {2.0 2.0}
  add_pdn_stripe -grid sram_$name -layer Metal5 -width $strap_width -pitch $strap_pitch \
    -offset $offset -spacing [expr {$rule(reserved_pitch) - $strap_width}]
  add_pdn_connect -grid sram_$name -layers {Metal4 Metal5}
  add_pdn_connect -grid sram_$name -layers {Metal5 TopMetal1}
}
