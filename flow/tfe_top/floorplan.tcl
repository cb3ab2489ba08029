# Top-level outline

source $::env(TFE_LEVEL)/settings.tcl
source $::env(TFE_FLOW)/generated/rules.tcl

set db [ord::get_db]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set slice [$db findMaster tfe_slice]
if {$slice eq "NULL"} {
  utl::error FLW 921 "Top floorplan: no view of tfe_slice"
}
set slice_width [expr {double([$slice getWidth]) / $dbu}]
set slice_height [expr {double([$slice getHeight]) / $dbu}]

# Set the width by the row of four slices and the height by the aspect ratio
set width [expr {2 * ($floorplan(margin_x) + $floorplan(edge_channel)) + 4 * $slice_width + 3 * $floorplan(channel)}]
set width [expr {ceil($width / $rule(site_width)) * $rule(site_width)}]
set height [expr {$width / $floorplan(aspect_ratio)}]
set height [expr {round(($height - 2 * $floorplan(margin_y)) / $rule(row_height)) * $rule(row_height) + 2 * $floorplan(margin_y)}]
puts [format "Top floorplan: die %.2f x %.2f um (%.3f:1), slice %.2f x %.2f um" \
  $width $height [expr {$width / $height}] $slice_width $slice_height]

# Slice 3 stands over the keep-out with one channel between
set keepout_top [expr {$height * $floorplan(keepout_height)}]
set slice3_top [expr {$keepout_top + $floorplan(channel) + $slice_height}]
if {$slice3_top > $height - $floorplan(margin_y)} {
  utl::error FLW 922 [format "Top floorplan: slice 3 would reach %.2f um, above the core" $slice3_top]
}

set ::env(DIE_AREA) [format "0 0 %.2f %.2f" $width $height]
set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $floorplan(margin_x) $floorplan(margin_y) \
  [expr {$width - $floorplan(margin_x)}] [expr {$height - $floorplan(margin_y)}]]
