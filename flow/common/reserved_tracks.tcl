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

# Move the TopVia1 pads of the kept rail stacks, and the Metal5 patches that
# the grid puts under them, clear of the reserved tracks by the wide-metal
# spacing. A pad is 0.62 um tall, so a rail 0.63 um from a track leaves
# 0.22 um where the spacing table asks 0.24 um. The pad moves away from the
# track by a few grid steps and still covers its Via4 pad.
set wide_clear [expr {$half_track + round($rule(metal5_wide_spacing) * $dbu)}]
set wide_width [expr {round($rule(metal5_wide_width) * $dbu)}]
set wide_run [expr {round($rule(metal5_wide_run) * $dbu)}]
set grid [expr {max(1, round(0.005 * $dbu))}]
set max_move [expr {round(0.1 * $dbu)}]
set moved 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL" || [$via getBottomLayer] ne $metal5} {
          continue
        }
        set pad_width 0
        foreach shape [$via getBoxes] {
          if {[$shape getTechLayer] eq $metal5} {
            set pad_width [expr {[$shape xMax] - [$shape xMin]}]
          }
        }
      } elseif {[$box getTechLayer] eq $metal5 && [$box getWireShapeType] eq "DRCFILL"} {
        set pad_width [expr {[$box xMax] - [$box xMin]}]
      } else {
        continue
      }
      lassign [metal5_span $box $metal5] low high
      if {$high - $low <= $wide_width || $pad_width < $wide_run} {
        continue
      }
      set below [expr {$origin + (($low - $origin) / $pitch) * $pitch}]
      set above [expr {$below + $pitch}]
      if {$low - $below < $wide_clear} {
        set shift [expr {$wide_clear - ($low - $below)}]
      } elseif {$above - $high < $wide_clear} {
        set shift [expr {($above - $high) - $wide_clear}]
      } else {
        continue
      }
      set shift [expr {($shift > 0 ? 1 : -1) * (($grid - 1 + abs($shift)) / $grid) * $grid}]
      if {abs($shift) > $max_move || $low + $shift - $below < $wide_clear || $above - $high - $shift < $wide_clear} {
        error "reserved tracks: Metal5 pad at ([$box xMin], $low) can't be moved clear of both tracks"
      }
      set shape_type [$box getWireShapeType]
      if {[$box isVia]} {
        lassign [$box getViaXY] x y
        odb::dbSBox_destroy $box
        odb::dbSBox_create $swire $via $x [expr {$y + $shift}] $shape_type
      } else {
        set corners [list [$box xMin] [expr {[$box yMin] + $shift}] [$box xMax] [expr {[$box yMax] + $shift}]]
        odb::dbSBox_destroy $box
        odb::dbSBox_create $swire $metal5 {*}$corners $shape_type
      }
      incr moved
    }
  }
}
puts "Reserved tracks: $moved Metal5 pads and patches moved clear of the wide-metal spacing"

# Block every reserved track across the die
set die [$block getDieArea]
set tracks 0
for {set y $origin} {$y < [$die yMax]} {incr y $pitch} {
  odb::dbObstruction_create $block $metal5 [$die xMin] [expr {$y - $half_track}] [$die xMax] [expr {$y + $half_track}]
  incr tracks
}
puts "Reserved tracks: $tracks Metal5 tracks blocked every [format %g $rule(reserved_pitch)] um from [format %g $rule(metal5_offset)] um"
