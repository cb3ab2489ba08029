# Sense slice core size

source $::env(TFE_LEVEL)/settings.tcl
source $::env(TFE_FLOW)/generated/rules.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc master_area {master dbu} {
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Sum the area that placement will see after buffer removal and scan replacement
set cell_area 0.0
set macro_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master $dbu]}]
    continue
  }
  if {[string match sg13g2_buf_* $name]} {
    continue
  }
  set twin [$db findMaster [regsub {^sg13g2_df} $name sg13g2_sdf]]
  if {$twin ne "NULL" && [string match sg13g2_dfrbp* $name]} {
    set master $twin
  }
  set area [master_area $master $dbu]
  set cell_area [expr {$cell_area + $area}]
  incr cell_count
}
puts [format "Slice floorplan: %d cells of %.0f um2, macros of %.0f um2" $cell_count $cell_area $macro_area]

# Make the core near-square, but wide enough for the ADC pins and both banks
set bank [$db findMaster RM_IHPSG13_1P_256x32_c2_bm_bist]
set bank_width [expr {double([$bank getWidth]) / $dbu}]
set core_area [expr {($cell_area + $macro_area) / $floorplan(utilization)}]
set least_width [expr {$floorplan(adc_pin_gap) + 2 * $bank_width + $floorplan(bank_channel)}]
set width [expr {max($least_width, sqrt($core_area))}]
set width [expr {ceil($width / $rule(site_width)) * $rule(site_width)}]
set height [expr {ceil($core_area / $width / $rule(row_height)) * $rule(row_height)}]
puts [format "Slice floorplan: core %.2f x %.2f um at %.1f%% utilization" \
  $width $height [expr {100 * ($cell_area + $macro_area) / ($width * $height)}]]

set x0 $floorplan(margin_x)
set y0 $floorplan(margin_y)
set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $x0 $y0 [expr {$x0 + $width}] [expr {$y0 + $height}]]
set ::env(DIE_AREA) [format "%.2f %.2f %.2f %.2f" 0 0 [expr {$width + 2 * $x0}] [expr {$height + 2 * $y0}]]
