# Antenna repair after global routing

# Repair to 30% under the kit's ratio, since the detailed routes run longer
# than the global ones
repair_antennas -iterations 5 -ratio_margin 30

# Legalize the diodes, which the repair puts beside padded cells and under
# blockages, and route again what moved
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_antennas.rpt
check_placement -verbose
global_connect
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

# Sum the trunk wire of the global routes by layer. A guide of one gcell
# holds only a via stack, so only the span beyond it counts as wire.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tile [$block getGCellTileSize]
set trunk_length [dict create]
foreach net $::tfe_trunk_nets {
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    dict incr trunk_length [[$guide getLayer] getName] [expr {max(0, max([$box dx], [$box dy]) - $tile)}]
  }
}
dict for {name length} $trunk_length {
  puts [format "Clock trunks: %.1f um of global route on %s" [expr {double($length) / $dbu}] $name]
}
