# Top-level macro placement and keep-out

source $::env(TFE_LEVEL)/settings.tcl
source $::env(TFE_FLOW)/generated/rules.tcl

set tech [ord::get_db_tech]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}

# Keep-out: no cells, and no routing on Metal1 to Metal4
set keepout_x [expr {$die_width * (1 - $floorplan(keepout_width))}]
set keepout_y [expr {$die_height * $floorplan(keepout_height)}]
set box [list [expr {round($keepout_x * $dbu)}] [$die yMin] [$die xMax] [expr {round($keepout_y * $dbu)}]]
odb::dbBlockage_create $block {*}$box
foreach layer {Metal1 Metal2 Metal3 Metal4} {
  odb::dbObstruction_create $block [$tech findLayer $layer] {*}$box
}
puts [format "Top macros: keep-out from (%.2f, 0) to (%.2f, %.2f)" $keepout_x $die_width $keepout_y]

# Slices 0 to 2 in a row on the south edge. Every origin sits on the reserved
# Metal5 pitch in y, rounded so that no channel grows past 40 um.
set slice_master [[$block findInst u_slice0] getMaster]
set slice_width [expr {double([$slice_master getWidth]) / $dbu}]
set slice_height [expr {double([$slice_master getHeight]) / $dbu}]
set row_y [snap_up [expr {$core_y + $floorplan(south_channel)}] $rule(reserved_pitch)]
set x [snap_up [expr {$core_x + $floorplan(edge_channel)}] $rule(site_width)]
foreach name [lrange $floorplan(slices) 0 2] {
  place_macro -macro_name $name -location [list $x $row_y] -orientation R0 -exact
  set last_x $x
  set x [snap_down [expr {$x + $slice_width + $floorplan(channel)}] $rule(site_width)]
}

# Slice 3 east of slice 2, raised over the keep-out
set slice3_y [snap_down [expr {$keepout_y + $floorplan(channel)}] $rule(reserved_pitch)]
place_macro -macro_name [lindex $floorplan(slices) 3] -location [list $x $slice3_y] -orientation R0 -exact

# Delta SRAMs in the band north of slices 0 to 2, pins facing south. The
# top's logic sits between the slices' north pins and the SRAMs, so the band
# is sized for all of its cells. Sized for the frame writer alone (38 um),
# the band overflowed at global route around the centroid.
set frame_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set frame_area [expr {$frame_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
set span_west [expr {$core_x + $floorplan(edge_channel)}]
set span_east [expr {$last_x + $slice_width}]
set band [expr {$frame_area / $floorplan(frame_density) / ($span_east - $span_west)}]
set band [expr {max($floorplan(frame_min_height), [snap_up $band $rule(row_height)])}]
set delta_y [snap_up [expr {$row_y + $slice_height + $band}] $rule(row_height)]
set delta_master [[$block findInst [lindex $floorplan(deltas) 0]] getMaster]
set delta_width [expr {double([$delta_master getWidth]) / $dbu}]
set slot [expr {($span_east - $span_west) / [llength $floorplan(deltas)]}]
set index 0
foreach name $floorplan(deltas) {
  set delta_x [snap_down [expr {$span_west + ($index + 0.5) * $slot - $delta_width / 2}] $rule(site_width)]
  place_macro -macro_name $name -location [list $delta_x $delta_y] -orientation R0
  incr index
}
puts [format "Top macros: logic of %.0f um2 in a band %.2f um high" $frame_area $band]

foreach name [concat $floorplan(slices) $floorplan(deltas)] {
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "Top macros: %s at (%.2f, %.2f) %s" $name \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] [$inst getOrient]]
}
