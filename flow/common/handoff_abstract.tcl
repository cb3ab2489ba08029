# Hand-off abstract and netlists

read_db $::env(HANDOFF_SOURCE)/6_final.odb
source $::env(TFE_FLOW)/generated/rules.tcl
source $::env(TFE_LEVEL)/settings.tcl
set name $::env(DESIGN_NAME)
set out $::env(HANDOFF_DIR)
set work $::env(RESULTS_DIR)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Write the abstract as OpenROAD gives it, for its pins and occupied layers
set raw $work/$name.abstract.lef
write_abstract_lef -bloat_occupied_layers $raw

# Sum the antenna areas of the cell pins on each signal port's net
source $::env(TFE_FLOW)/common/antenna_areas.tcl
set port_areas [port_areas $block [cell_pin_areas [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)]]]
set counted [dict size $port_areas]

# Write the netlist for timing without fill, tap and decap cells. Antenna
# diodes stay in, because the extracted SPEF names their pins.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set type [$master getType]
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        set signal 1
      }
    }
    if {$type in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* $type] || !$signal} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out/$name.v

# Write the netlist with supplies and every physical cell, for LVS
write_verilog -include_pwr_gnd $out/$name.pg.v

set kept 0
set removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $physical} {
    incr removed
  } else {
    incr kept
  }
}
puts "Netlists: $name.v holds $kept instances without the $removed of [join [lsort $physical] { }], $name.pg.v holds all [expr {$kept + $removed}]"

# Read the rectangles of a LEF section into a dict of layer to boxes in dbu
proc lef_boxes {text dbu} {
  set boxes [dict create]
  set layer ""
  set count 0
  foreach token [regexp -all -inline {\m(?:LAYER\s+\S+|RECT(?:\s+-?[0-9.]+){4}|POLYGON|PATH|VIA)\M} $text] {
    lassign $token word xl yl xh yh
    if {$word eq "LAYER"} {
      set layer $xl
    } elseif {$word eq "RECT"} {
      dict lappend boxes $layer [list [expr {round($xl * $dbu)}] [expr {round($yl * $dbu)}] \
        [expr {round($xh * $dbu)}] [expr {round($yh * $dbu)}]]
      incr count
    } else {
      error "a $word statement, where only rectangles are read"
    }
  }
  if {$count != [regexp -all {\mRECT\M} $text]} {
    error "[expr {[regexp -all {\mRECT\M} $text] - $count}] rectangles that could not be read"
  }
  return $boxes
}

# Read the pin and obstruction rectangles of a LEF macro
proc lef_shapes {file dbu} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  set pins [string first "\n  PIN " $text]
  set obs [string first "\n  OBS\n" $text]
  set end [string first "\n  END\n" $text $obs]
  if {$pins < 0 || $obs < $pins || $end < 0} {
    utl::error FLW 967 "Abstract: $file has no PIN and OBS sections in the order write_abstract_lef gives them"
  }
  if {[catch {list [lef_boxes [string range $text $pins $obs] $dbu] [lef_boxes [string range $text $obs $end] $dbu]} shapes]} {
    utl::error FLW 968 "Abstract: $file: $shapes"
  }
  return $shapes
}

# Test whether two boxes overlap with some area
proc overlaps {box area} {
  lassign $box xl yl xh yh
  lassign $area area_xl area_yl area_xh area_yh
  return [expr {$xl < $area_xh && $xh > $area_xl && $yl < $area_yh && $yh > $area_yl}]
}

# Find the reserved tracks, every fourth Metal5 track from the top's Metal5
# origin, and check them against the routed database's Metal5 blockages
set die [$block getDieArea]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set pitch [expr {round($rule(reserved_pitch) * $dbu)}]
set origin [expr {round($rule(metal5_offset) * $dbu)}]
set half_track [expr {round($rule(metal5_width) * $dbu / 2)}]
set half_corridor [expr {$half_track + round($rule(metal5_spacing) * $dbu)}]
set tracks {}
for {set y $origin} {$y < [$die yMax]} {incr y $pitch} {
  lappend tracks $y
}
set blocked {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "Metal5" && [$box yMax] - [$box yMin] == 2 * $half_track
      && [$box xMin] == [$die xMin] && [$box xMax] == [$die xMax]} {
    lappend blocked [expr {([$box yMin] + [$box yMax]) / 2}]
  }
}
if {[lsort -integer $blocked] ne $tracks} {
  utl::error FLW 969 "Abstract: the routed database blocks [llength $blocked] Metal5 tracks, the rules give [llength $tracks] from [format %g $rule(metal5_offset)] um every [format %g $rule(reserved_pitch)] um"
}

# Take the keep-out from the floorplan settings, as the floorplan places it,
# and find its hard placement blockage in the database
set keepout {}
if {[info exists floorplan(keepout_width)]} {
  set keepout_x [expr {double([$die dx]) / $dbu * (1 - $floorplan(keepout_width))}]
  set keepout_y [expr {double([$die dy]) / $dbu * $floorplan(keepout_height)}]
  set keepout [list [expr {round($keepout_x * $dbu)}] [$die yMin] [$die xMax] [expr {round($keepout_y * $dbu)}]]
  set found 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] eq $keepout} {
      set found 1
    }
  }
  if {!$found} {
    utl::error FLW 970 "Abstract: no placement blockage over the keep-out ([join $keepout { }]) in the routed database"
  }
}

# Take the hardened slices' shapes from their hand-off abstracts, whose
# corridors line up with this level's. The database holds the views they
# were placed with, which obstruct every layer over the whole slice.
set views [dict create]
set hardened {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set view $::env(TFE_SLICE_VIEWS)/[$master getName].lef
  if {![$master isBlock] || ![file isfile $view]} {
    continue
  }
  if {[$inst getOrient] ne "R0"} {
    utl::error FLW 971 "Abstract: [$inst getName] is placed [$inst getOrient], and only R0 is handled"
  }
  if {![dict exists $views [$master getName]]} {
    dict set views [$master getName] [lef_shapes $view $dbu]
  }
  lappend hardened [list [$inst getName] [[$inst getBBox] xMin] [[$inst getBBox] yMin] [dict get $views [$master getName]]]
}

# Write the block's own shapes without bloat. The routing blockages and the
# slices are taken out of this session's copy first, since the detailed
# abstract would count them as shapes.
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
foreach entry $hardened {
  odb::dbInst_destroy [$block findInst [lindex $entry 0]]
}
set detailed $work/$name.shapes.lef
write_abstract_lef -bloat_factor 0 $detailed
lassign [lef_shapes $detailed $dbu] pin_shapes shapes
file delete $detailed
dict for {layer boxes} $pin_shapes {
  dict lappend shapes $layer {*}$boxes
}
foreach entry $hardened {
  lassign $entry inst x y view
  foreach part $view {
    dict for {layer boxes} $part {
      foreach box $boxes {
        lassign $box xl yl xh yh
        dict lappend shapes $layer [list [expr {$xl + $x}] [expr {$yl + $y}] [expr {$xh + $x}] [expr {$yh + $y}]]
      }
    }
  }
}

# Check that no Metal5 shape comes into a corridor, the track and the Metal5
# spacing on each side
set nearest ""
set intruders {}
set metal5 [expr {[dict exists $shapes Metal5] ? [dict get $shapes Metal5] : {}}]
foreach box $metal5 {
  lassign $box xl yl xh yh
  set below [expr {$origin + int(floor(double($yl - $origin) / $pitch)) * $pitch}]
  foreach track [list $below [expr {$below + $pitch}]] {
    if {$track < $origin || $track >= [$die yMax]} {
      continue
    }
    if {$yl < $track + $half_corridor && $yh > $track - $half_corridor} {
      lappend intruders [format "(%.3f, %.3f) to (%.3f, %.3f)" [expr {double($xl) / $dbu}] [expr {double($yl) / $dbu}] \
        [expr {double($xh) / $dbu}] [expr {double($yh) / $dbu}]]
    } else {
      set gap [expr {$yl >= $track ? $yl - $track : $track - $yh}]
      if {$nearest eq "" || $gap < $nearest} {
        set nearest $gap
      }
    }
  }
}
if {[llength $intruders]} {
  utl::error FLW 972 "Abstract: [llength $intruders] Metal5 shapes lie inside a reserved track's corridor, first [lrange $intruders 0 2]"
}
puts [format "Abstract: %d reserved Metal5 tracks open, corridors %.2f um wide, none of the %d Metal5 shapes%s inside, the nearest %.2f um from a track's centre" \
  [llength $tracks] [expr {2.0 * $half_corridor / $dbu}] [llength $metal5] \
  [expr {[llength $hardened] ? " (the slices' by their hand-off abstracts)" : ""}] [expr {$nearest eq "" ? 0 : double($nearest) / $dbu}]]

# Gather the block's via cuts in the keep-out, which the detailed abstract
# leaves out
set cuts [dict create]
proc add_cuts {via x y} {
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {$layer eq "NULL" || [$layer getType] ne "CUT"} {
      continue
    }
    set cut [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
    if {[overlaps $cut $::keepout]} {
      dict lappend ::cuts [$layer getName] $cut
    }
  }
}
if {[llength $keepout]} {
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          add_cuts [expr {[$box getBlockVia] ne "NULL" ? [$box getBlockVia] : [$box getTechVia]}] {*}[$box getViaXY]
        }
      }
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set point {}
    while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
      if {$op == $::odb::dbWireDecoder_POINT || $op == $::odb::dbWireDecoder_POINT_EXT} {
        set point [lrange [expr {$op == $::odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
      } elseif {$op == $::odb::dbWireDecoder_TECH_VIA} {
        add_cuts [$decoder getTechVia] {*}$point
      } elseif {$op == $::odb::dbWireDecoder_VIA} {
        add_cuts [$decoder getVia] {*}$point
      }
    }
    $decoder -delete
  }
}

# Cover the outline less the keep-out between two heights
proc band {low high} {
  lassign $::die_box xl yl xh yh
  if {![llength $::keepout] || $low >= [lindex $::keepout 3]} {
    return [list [list $xl $low $xh $high]]
  }
  set boxes [list [list $xl $low [lindex $::keepout 0] [expr {min($high, [lindex $::keepout 3])}]]]
  if {$high > [lindex $::keepout 3]} {
    lappend boxes [list $xl [lindex $::keepout 3] $xh $high]
  }
  return $boxes
}

# Obstruct each occupied layer over the outline less the keep-out, and
# Metal5 less the corridors. In the keep-out, obstruct the block's own
# shapes and cuts and leave the other layers open.
set occupied [dict keys [lindex [lef_shapes $raw $dbu] 1]]
set metal5_bands {}
set low [$die yMin]
foreach track $tracks {
  if {$track - $half_corridor > $low} {
    lappend metal5_bands {*}[band $low [expr {$track - $half_corridor}]]
  }
  set low [expr {$track + $half_corridor}]
}
if {$low < [$die yMax]} {
  lappend metal5_bands {*}[band $low [$die yMax]]
}
set obstructions [dict create]
set keepout_notes {}
set keepout_open {}
foreach layer [$tech getLayers] {
  set layer_name [$layer getName]
  if {[$layer getType] ni {ROUTING CUT}} {
    continue
  }
  set boxes {}
  if {$layer_name in $occupied} {
    set boxes [expr {$layer_name eq "Metal5" ? $metal5_bands : [band [$die yMin] [$die yMax]]}]
  }
  if {[llength $keepout]} {
    set inside {}
    set area 0.0
    set candidates [concat [expr {[dict exists $shapes $layer_name] ? [dict get $shapes $layer_name] : {}}] \
      [expr {[dict exists $cuts $layer_name] ? [dict get $cuts $layer_name] : {}}]]
    foreach box $candidates {
      if {[overlaps $box $keepout]} {
        lassign $box xl yl xh yh
        lappend inside [list [expr {max($xl, [lindex $keepout 0])}] [expr {max($yl, [lindex $keepout 1])}] \
          [expr {min($xh, [lindex $keepout 2])}] [expr {min($yh, [lindex $keepout 3])}]]
      }
    }

    # Drop the supply pins' copies of their straps. Any other overlap stops
    # the session, since the hand-off check adds up obstruction areas.
    set inside [lsort -unique $inside]
    for {set index 0} {$index < [llength $inside]} {incr index} {
      set box [lindex $inside $index]
      set area [expr {$area + double([lindex $box 2] - [lindex $box 0]) * ([lindex $box 3] - [lindex $box 1]) / $dbu / $dbu}]
      foreach other [lrange $inside [expr {$index + 1}] end] {
        if {[overlaps $box $other]} {
          utl::error FLW 974 "Abstract: $layer_name shapes overlap in the keep-out, at [join $box { }] and [join $other { }]"
        }
      }
    }
    if {[llength $inside]} {
      lappend boxes {*}$inside
      lappend keepout_notes [format "%s (%d rectangles, %.1f um2)" $layer_name [llength $inside] $area]
    } elseif {$layer_name in $occupied} {
      lappend keepout_open $layer_name
    }
  }
  if {[llength $boxes]} {
    dict set obstructions $layer_name $boxes
  }
}
if {[llength $keepout]} {
  puts [format "Abstract: keep-out (%.2f, %.2f) to (%.2f, %.2f) obstructed only by the block's shapes on %s, open on %s" \
    {*}[lmap value $keepout {expr {double($value) / $dbu}}] [join $keepout_notes {, }] [join $keepout_open {, }]]
}

# Write the abstract: its pins with the areas ahead of their ports, then the
# obstructions in place of the bloated ones
set file [open $raw]
set text [split [read $file] "\n"]
close $file
set lef $out/$name.lef
set file [open $lef w]
set pin ""
set gate_pins 0
set diff_pins 0
set skipping 0
set rectangles 0
foreach line $text {
  if {$skipping} {
    if {$line ne "END $name"} {
      continue
    }
    set skipping 0
  } elseif {$line eq "  OBS"} {
    puts $file $line
    dict for {layer boxes} $obstructions {
      puts $file "    LAYER $layer ;"
      foreach box $boxes {
        puts $file [format "     RECT  %.3f %.3f %.3f %.3f ;" {*}[lmap value $box {expr {double($value) / $dbu}}]]
        incr rectangles
      }
    }
    puts $file "  END"
    set skipping 1
    continue
  } elseif {[regexp {^  PIN (\S+)$} $line -> pin]} {
    set pending [dict exists $port_areas $pin]
  } elseif {$pin ne "" && $pending && [regexp {^    PORT} $line]} {
    lassign [dict get $port_areas $pin] gate diff
    put_port_areas $file $gate $diff
    incr diff_pins [expr {$diff > 0}]
    incr gate_pins [expr {$gate > 0}]
    set pending 0
  }
  puts $file $line
}
close $file
if {$gate_pins + $diff_pins == 0} {
  utl::error FLW 962 "Antenna: no pin of $lef got an area"
}
if {$rectangles == 0 || $skipping} {
  utl::error FLW 973 "Abstract: $raw has no OBS section ending before END $name"
}
puts "Antenna: $counted signal pins, $gate_pins with a gate area, $diff_pins with a diffusion area, in $lef"
puts "Abstract: $rectangles obstruction rectangles on [join [dict keys $obstructions] {, }]"
