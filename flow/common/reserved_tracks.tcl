# Reserved Metal5 tracks

source $::env(TFE_FLOW)/generated/rules.tcl

set tech [ord::get_db_tech]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set metal2 [$tech findLayer Metal2]
set metal5 [$tech findLayer Metal5]
set pitch [expr {round($rule(reserved_pitch) * $dbu)}]
set origin [expr {round($rule(metal5_offset) * $dbu)}]
set half_track [expr {round($rule(metal5_width) * $dbu / 2)}]
set keep_clear [expr {$half_track + round($rule(metal5_spacing) * $dbu)}]

# Distance from a Metal5 shape's span in y to the nearest reserved track
proc track_gap {low high origin pitch} {
  set below [expr {$origin + (($low - $origin) / $pitch) * $pitch}]
  set above [expr {$below + $pitch}]
  if {$high >= $above || $low <= $below} {
    return 0
  }
  return [expr {min($low - $below, $above - $high)}]
}

# Metal5 extent of a via or patch, in y, for one shape of a supply wire
proc metal5_span {box metal5} {
  if {![$box isVia]} {
    if {[$box getTechLayer] ne $metal5} {
      return {}
    }
    return [list [$box yMin] [$box yMax]]
  }
  set via [$box getBlockVia]
  if {$via eq "NULL"} {
    return {}
  }
  set y [lindex [$box getViaXY] 1]
  foreach shape [$via getBoxes] {
    if {[$shape getTechLayer] eq $metal5} {
      return [list [expr {$y + [$shape yMin]}] [expr {$y + [$shape yMax]}]]
    }
  }
  return {}
}

# Cut the stacks whose Metal5 pads would touch a reserved track. The rails of
# those stacks keep their Metal1 to Metal2 via and join the next rail of the
# same net, 2 rows away, by a short Metal2 strap under the TopMetal1 strap.
set cut_stacks 0
set joined 0
set unjoined 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    set stacks [dict create]
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set key [$box getViaXY]
      } elseif {[$box getWireShapeType] eq "DRCFILL"} {
        set key [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      } else {
        continue
      }
      dict lappend stacks $key $box
    }

    set clean {}
    set blocked {}
    dict for {key boxes} $stacks {
      set rail_stack 0
      set touches 0
      foreach box $boxes {
        if {[$box isVia] && [$box getBlockVia] ne "NULL" && [[[$box getBlockVia] getBottomLayer] getName] eq "Metal1"} {
          set rail_stack 1
        }
        set span [metal5_span $box $metal5]
        if {[llength $span] && [track_gap {*}$span $origin $pitch] < $keep_clear} {
          set touches 1
        }
      }
      if {!$rail_stack} {
        continue
      }
      if {$touches} {
        lappend blocked $key
      } else {
        lappend clean $key
      }
    }

    set rail_step [expr {round(2 * $rule(row_height) * $dbu)}]
    foreach key $blocked {
      lassign $key x y
      set strap {}
      foreach neighbour [list [expr {$y + $rail_step}] [expr {$y - $rail_step}]] {
        if {[list $x $neighbour] in $clean} {
          set strap $neighbour
          break
        }
      }
      foreach box [dict get $stacks $key] {
        set keep [expr {[$box isVia] && [$box getBlockVia] ne "NULL" && [[[$box getBlockVia] getBottomLayer] getName] eq "Metal1"}]
        if {$strap ne "" && $keep} {
          set via [$box getBlockVia]
          foreach shape [$via getBoxes] {
            if {[$shape getTechLayer] eq $metal2} {
              set left [expr {$x + [$shape xMin]}]
              set right [expr {$x + [$shape xMax]}]
            }
          }
          continue
        }
        odb::dbSBox_destroy $box
      }
      incr cut_stacks
      if {$strap eq ""} {
        incr unjoined
        continue
      }
      odb::dbSBox_create $swire $metal2 $left [expr {min($y, $strap)}] $right [expr {max($y, $strap)}] STRIPE
      incr joined
    }
  }
}
puts "Reserved tracks: $cut_stacks rail stacks cut, $joined joined by Metal2, $unjoined left to other stacks"

# Block every reserved track across the die
set die [$block getDieArea]
set tracks 0
for {set y $origin} {$y < [$die yMax]} {incr y $pitch} {
  odb::dbObstruction_create $block $metal5 [$die xMin] [expr {$y - $half_track}] [$die xMax] [expr {$y + $half_track}]
  incr tracks
}
puts "Reserved tracks: $tracks Metal5 tracks blocked every [format %g $rule(reserved_pitch)] um from [format %g $rule(metal5_offset)] um"
