# Routed checks of the sense slice

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_sdc $::env(RESULTS_DIR)/6_final.sdc
source $::env(TFE_FLOW)/generated/rules.tcl
source $::env(TFE_FLOW)/common/cts_trunks.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc gate {name ok detail} {
  puts [format "%s %s: %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr ::failures
  }
}

# Sum the clock wire by layer, trunks and leaves apart. A trunk may touch
# Metal1 to Metal3 only at its own pins, within the rule's margin of a pin's
# box, room for the via pads and their spacing.
set trunk_layers $rule(trunk_layers)
set lengths [dict create]
set strays {}
set trunk_count 0
foreach entry [clock_net_loads] {
  lassign $entry net passing sinks
  set kind [expr {[llength $passing] ? "trunk" : "leaf"}]
  foreach shape [wire_shapes $net] {
    lassign $shape layer length box
    if {$length > 0} {
      dict incr lengths "$kind $layer" $length
    }
  }
  if {$kind eq "trunk"} {
    incr trunk_count
    lappend strays {*}[trunk_strays $net]
  }
}
foreach kind {trunk leaf} {
  set line {}
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    set length [expr {[dict exists $lengths "$kind $layer"] ? [dict get $lengths "$kind $layer"] : 0}]
    lappend line [format "%s %.1f" $layer [expr {double($length) / $dbu}]]
  }
  puts "Clock wire, $kind nets (um): [join $line {, }]"
}
gate trunk_layers [expr {[llength $strays] == 0}] \
  "$trunk_count trunk nets, [llength $strays] shapes off [join $trunk_layers { and }] away from their pins[expr {[llength $strays] ? ": [lrange $strays 0 4]" : ""}]"

# Keep every Metal5 shape, signal or supply, the Metal5 spacing away from a
# wire of minimum width on each reserved track, with the spacing table's wider
# value beside a wide shape over a long run
set pitch [expr {round($rule(reserved_pitch) * $dbu)}]
set origin [expr {round($rule(metal5_offset) * $dbu)}]
set clearance [expr {round(($rule(metal5_width) / 2 + $rule(metal5_spacing)) * $dbu)}]
set wide_clearance [expr {round(($rule(metal5_width) / 2 + $rule(metal5_wide_spacing)) * $dbu)}]
set wide [list [expr {round($rule(metal5_wide_width) * $dbu)}] [expr {round($rule(metal5_wide_run) * $dbu)}] $wide_clearance]
set breaches {}
set supply_breaches 0
set metal5_shapes 0

proc track_breach {xl yl xh yh origin pitch clearance wide} {
  lassign $wide wide_width wide_run wide_clearance
  if {$yh - $yl > $wide_width && $xh - $xl >= $wide_run} {
    set clearance $wide_clearance
  }
  set below [expr {$origin + int(floor(double($yl - $origin) / $pitch)) * $pitch}]
  foreach track [list $below [expr {$below + $pitch}]] {
    if {$yl < $track + $clearance && $yh > $track - $clearance} {
      return 1
    }
  }
  return 0
}

foreach net [$block getNets] {
  set boxes {}
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [expr {[$box getBlockVia] ne "NULL" ? [$box getBlockVia] : [$box getTechVia]}]
          foreach found [via_boxes $via {*}[$box getViaXY]] {
            lappend boxes $found
          }
        } else {
          lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  } else {
    foreach shape [wire_shapes $net] {
      lappend boxes [list [lindex $shape 0] {*}[lindex $shape 2]]
    }
  }
  foreach box $boxes {
    lassign $box layer xl yl xh yh
    if {$layer ne "Metal5"} {
      continue
    }
    incr metal5_shapes
    if {[track_breach $xl $yl $xh $yh $origin $pitch $clearance $wide]} {
      if {[$net getSigType] in {POWER GROUND}} {
        incr supply_breaches
      }
      lappend breaches [format "%s at (%.2f, %.2f)" [$net getName] [expr {double($xl) / $dbu}] [expr {double($yl) / $dbu}]]
    }
  }
}

# Take the Metal5 patches from the DEF instead
set file [open $::env(RESULTS_DIR)/6_final.def]
set def [read $file]
close $file
set patches 0
foreach {match x y xl yl xh yh} [regexp -all -inline -line {Metal5 (?:TAPER )?\( (\d+) (\d+)[^)]*\) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)} $def] {
  incr patches
  incr metal5_shapes
  if {[track_breach [expr {$x + $xl}] [expr {$y + $yl}] [expr {$x + $xh}] [expr {$y + $yh}] $origin $pitch $clearance $wide]} {
    lappend breaches [format "patch at (%.2f, %.2f)" [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
}
gate reserved_tracks [expr {[llength $breaches] == 0}] \
  "$metal5_shapes Metal5 shapes ($patches patches), [llength $breaches] closer than the Metal5 spacing to a reserved track, $supply_breaches of them supply[expr {[llength $breaches] ? ": [lrange $breaches 0 4]" : ""}]"

# Keep the padding of every pin-dense cell free of other cells. Fill cells
# may stand there, since they hold no pins.
set padding [expr {round($rule(padding_sites) * $rule(site_width) * $dbu)}]
set rows [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} {
    continue
  }
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$inst getName] [$master getName]]
}
set crowded {}
set padded_count 0
dict for {y cells} $rows {
  set cells [lsort -integer -index 0 $cells]
  set count [llength $cells]
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $cells $index] left right name master
    if {$master ni $rule(padded_masters)} {
      continue
    }
    incr padded_count
    set before [lindex $cells [expr {$index - 1}] 1]
    set after [lindex $cells [expr {$index + 1}] 0]
    if {($index > 0 && $before > $left - $padding) || ($index < $count - 1 && $after < $right + $padding)} {
      lappend crowded $name
    }
  }
}
gate padding [expr {[llength $crowded] == 0}] \
  "$padded_count pin-dense cells, [llength $crowded] without a free site each side[expr {[llength $crowded] ? ": [lrange $crowded 0 4]" : ""}]"

# Count what the router and the antenna checker left
set drc_count 0
set drc_report $::env(REPORTS_DIR)/5_route_drc.rpt
if {[file exists $drc_report]} {
  set file [open $drc_report]
  set drc_count [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
  gate route_drc [expr {$drc_count == 0}] "$drc_count violations in $drc_report"
} else {
  gate route_drc 0 "no report $drc_report"
}
set antenna_nets [check_antennas -report_file $::env(REPORTS_DIR)/6_antennas.log]
gate antennas [expr {$antenna_nets == 0}] "$antenna_nets nets over the antenna ratio"

if {$failures} {
  utl::error FLW 952 "Routed checks: $failures failed"
}
puts "Routed checks: all passed"
