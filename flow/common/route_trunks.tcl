# Clock trunks routed ahead of the other nets

source $::env(TFE_FLOW)/common/cts_trunks.tcl
source $::env(TFE_FLOW)/generated/rules.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# The detailed router treats guides as a hint and takes Metal2 and Metal3
# wherever they save vias, so the trunks are routed first, alone, with those
# layers blocked everywhere but a small window around each trunk pin. The
# margin keeps the via pads at a pin clear of the blocked area.
set cell_x [expr {round(2 * $rule(site_width) * $dbu)}]
set cell_y [expr {round(2 * $rule(metal5_pitch) * $dbu)}]
set margin [expr {round($::env(TFE_TRUNK_PIN_MARGIN) * $dbu)}]
set open_cells [dict create]

proc open_window {box cell_x cell_y margin} {
  for {set x [expr {([$box xMin] - $margin) / $cell_x}]} {$x <= ([$box xMax] + $margin) / $cell_x} {incr x} {
    for {set y [expr {([$box yMin] - $margin) / $cell_y}]} {$y <= ([$box yMax] + $margin) / $cell_y} {incr y} {
      dict set ::open_cells "$x $y" 1
    }
  }
}

# Find the trunk nets and open a window at each of their pins
set trunks [dict create]
foreach entry [clock_net_loads] {
  lassign $entry net passing sinks
  if {![llength $passing]} {
    continue
  }
  dict set trunks [$net getName] $net
  foreach iterm [$net getITerms] {
    open_window [$iterm getBBox] $cell_x $cell_y $margin
  }
  foreach bterm [$net getBTerms] {
    open_window [$bterm getBBox] $cell_x $cell_y $margin
  }
}

# Take every other signal net off its cell pins and guides for the first
# pass. Ports stay joined, since the router stops on a port without a net.
set held {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [dict exists $trunks [$net getName]]} {
    continue
  }
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
  }
  set iterms [$net getITerms]
  foreach iterm $iterms {
    $iterm disconnect
  }
  $net clearGuides
  lappend held [list $net $iterms $guides]
}

# Block the layers below the trunk layers outside the windows, one
# obstruction for each run of blocked cells along a row
set lowest [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
set trunk_lowest [[$tech findLayer [lindex $rule(trunk_layers) 0]] getRoutingLevel]
set blocked_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= $lowest && [$layer getRoutingLevel] < $trunk_lowest} {
    lappend blocked_layers $layer
  }
}
set die [$block getDieArea]
set columns [expr {([$die xMax] + $cell_x - 1) / $cell_x}]
set cell_rows [expr {([$die yMax] + $cell_y - 1) / $cell_y}]
set obstructions {}
for {set y 0} {$y < $cell_rows} {incr y} {
  set start -1
  for {set x 0} {$x <= $columns} {incr x} {
    set free [expr {$x == $columns || [dict exists $open_cells "$x $y"]}]
    if {!$free && $start < 0} {
      set start $x
    }
    if {$free && $start >= 0} {
      foreach layer $blocked_layers {
        lappend obstructions [odb::dbObstruction_create $block $layer [expr {$start * $cell_x}] [expr {$y * $cell_y}] \
          [expr {min($x * $cell_x, [$die xMax])}] [expr {min(($y + 1) * $cell_y, [$die yMax])}]]
      }
      set start -1
    }
  }
}
puts "Trunk routing: [dict size $trunks] trunk nets, [dict size $open_cells] open cells, [llength $obstructions] obstructions on [join [lmap layer $blocked_layers {$layer getName}] { and }]"

# Route the trunks alone
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_trunks_drc.rpt -verbose 1

# Lift the obstructions and give the other nets back their pins and guides
foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}
foreach entry $held {
  lassign $entry net iterms guides
  foreach iterm $iterms {
    $iterm connect $net
  }
  foreach guide $guides {
    lassign $guide layer via_layer x0 y0 x1 y1 congested to_term jumper
    set box [odb::new_Rect $x0 $y0 $x1 $y1]
    set restored [odb::dbGuide_create $net $layer $via_layer $box $congested]
    odb::delete_Rect $box
    $restored setIsConnectedToTerm $to_term
    $restored setIsJumper $jumper
  }
}
puts "Trunk routing: [llength $held] other nets joined again"
