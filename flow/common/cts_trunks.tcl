# Clock trunk and leaf nets

# List each clock net with its loads split in two: those that pass the clock
# on (buffers, inverters, clock gates) and the sinks (flop and SRAM clock
# pins). A net with a load of the first kind is a trunk.
proc clock_net_loads {} {
  set clock_nets [dict create]
  foreach net [sta::find_all_clk_nets] {
    dict set clock_nets [$net getName] $net
  }
  set found {}
  dict for {name net} $clock_nets {
    set passing {}
    set sinks {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set passes 0
      foreach output [[$iterm getInst] getITerms] {
        set next [$output getNet]
        if {[$output isOutputSignal] && $next ne "NULL" && [dict exists $clock_nets [$next getName]]} {
          set passes 1
        }
      }
      if {$passes} {
        lappend passing $iterm
      } else {
        lappend sinks $iterm
      }
    }
    lappend found [list $net $passing $sinks]
  }
  return $found
}

# Metal boxes of a via placed at a point, as {layer xmin ymin xmax ymax}
proc via_boxes {via x y} {
  set boxes {}
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
      lappend boxes [list [$layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
        [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
    }
  }
  return $boxes
}

# Decode a net's routing into segments {layer length box} and via boxes
# {layer 0 box}, with every box in dbu. Patches are left out, since the
# decoder's Tcl binding can't return their boxes.
proc wire_shapes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set shapes {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set point {}
  while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$op in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION \
        $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
      set point {}
    } elseif {$op in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
      set next [lrange [expr {$op == $::odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
      set layer [$decoder getLayer]
      if {[llength $point] && $next ne $point} {
        lassign $point x0 y0
        lassign $next x1 y1
        set half [expr {[$layer getWidth] / 2}]
        lappend shapes [list [$layer getName] [expr {abs($x1 - $x0) + abs($y1 - $y0)}] \
          [list [expr {min($x0, $x1) - $half}] [expr {min($y0, $y1) - $half}] \
            [expr {max($x0, $x1) + $half}] [expr {max($y0, $y1) + $half}]]]
      }
      set point $next
    } elseif {$op == $::odb::dbWireDecoder_TECH_VIA || $op == $::odb::dbWireDecoder_VIA} {
      set via [expr {$op == $::odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
      foreach box [via_boxes $via {*}$point] {
        lappend shapes [list [lindex $box 0] 0 [lrange $box 1 end]]
      }
    }
  }
  $decoder -delete
  return $shapes
}

# Boxes around a net's pins, grown by the trunk rule's margin
proc trunk_windows {net} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set margin [expr {round($::rule(trunk_pin_margin) * $dbu)}]
  set windows {}
  foreach term [concat [$net getITerms] [$net getBTerms]] {
    set box [$term getBBox]
    lappend windows [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
  return $windows
}

# Wire shapes of a trunk net off the trunk layers and outside its windows
proc trunk_strays {net} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set windows [trunk_windows $net]
  set strays {}
  foreach shape [wire_shapes $net] {
    lassign $shape layer length box
    if {$layer in $::rule(trunk_layers)} {
      continue
    }
    lassign $box x0 y0 x1 y1
    set inside 0
    foreach window $windows {
      lassign $window wx0 wy0 wx1 wy1
      if {$x0 >= $wx0 && $y0 >= $wy0 && $x1 <= $wx1 && $y1 <= $wy1} {
        set inside 1
        break
      }
    }
    if {!$inside} {
      lappend strays [format "%s (%s at %.2f, %.2f)" [$net getName] $layer [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}]]
    }
  }
  return $strays
}
