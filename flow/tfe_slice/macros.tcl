# Sense slice macro placement

source $::env(TFE_LEVEL)/settings.tcl
source $::env(TFE_FLOW)/generated/rules.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]

foreach role {node_even node_odd raw} {
  set inst [$block findInst $floorplan($role)]
  if {$inst eq "NULL"} {
    utl::error FLW 901 "Slice macros: no instance $floorplan($role)"
  }
  set macro($role) $inst
}
set bank_width [expr {double([[$macro(node_even) getMaster] getWidth]) / $dbu}]
set bank_height [expr {double([[$macro(node_even) getMaster] getHeight]) / $dbu}]
set raw_width [expr {double([[$macro(raw) getMaster] getWidth]) / $dbu}]

# Size the node-update band from its cells at the band's own density
set pipeline_area 0.0
foreach inst [$block getInsts] {
  if {[string match $floorplan(pipeline_cells) [$inst getName]]} {
    set master [$inst getMaster]
    set pipeline_area [expr {$pipeline_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
set band [expr {$pipeline_area / $floorplan(pipeline_density) / (2 * $bank_width + $floorplan(bank_channel))}]
set band [expr {max($floorplan(pipeline_min_height), ceil($band / $rule(row_height)) * $rule(row_height))}]
puts [format "Slice macros: node update of %.0f um2 in a band %.2f um high" $pipeline_area $band]

# Place both node-state banks on the south edge, pins facing north
set even_x [expr {$core_x + $floorplan(adc_pin_gap)}]
set odd_x [expr {$even_x + $bank_width + $floorplan(bank_channel)}]
place_macro -macro_name $floorplan(node_even) -location [list $even_x $core_y] -orientation MX
place_macro -macro_name $floorplan(node_odd) -location [list $odd_x $core_y] -orientation MX

# Place the raw bank over the band, pins facing down onto it
set raw_x [expr {$odd_x - $floorplan(bank_channel) / 2 - $raw_width / 2}]
set raw_x [expr {round($raw_x / $rule(site_width)) * $rule(site_width)}]
set raw_y [expr {$core_y + $bank_height + $band}]
place_macro -macro_name $floorplan(raw) -location [list $raw_x $raw_y] -orientation R0

foreach role {node_even node_odd raw} {
  $macro($role) setPlacementStatus FIRM
  set box [$macro($role) getBBox]
  puts [format "Slice macros: %s at (%.2f, %.2f) %s" [$macro($role) getName] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] [$macro($role) getOrient]]
}
