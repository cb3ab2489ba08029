# Floorplan and scan check

set root [file dirname [file dirname [file normalize [info script]]]]
set level $::env(CHECK_LEVEL)
set rules_file [expr {[info exists ::env(CHECK_RULES)] ? $::env(CHECK_RULES) : "$root/flow/generated/rules.tcl"}]
source $rules_file
source $root/flow/$level/settings.tcl
puts "Check: $level in $::env(CHECK_ODB) against $rules_file"
read_db $::env(CHECK_ODB)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc result {name ok detail} {
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}

proc near {a b} {
  return [expr {abs($a - $b) < 0.0015}]
}

proc area_of {inst} {
  set master [$inst getMaster]
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

# Pins of the slice: the ADC side in the gap west of the even bank, the rest north
proc pin_rules_tfe_slice {block} {
  global floorplan
  set core [$block getCoreArea]
  set die [$block getDieArea]
  set gap_end [um [[[$block findInst $floorplan(node_even)] getBBox] xMin]]
  return [list $::pins(south) south [um [$core xMin]] $gap_end \
    * north [um [$die xMin]] [um [$die xMax]]]
}

# The slice is near-square
proc level_checks_tfe_slice {block} {
  set core [$block getCoreArea]
  set ratio [expr {double([$core dx]) / [$core dy]}]
  result near_square [expr {$ratio >= 0.8 && $ratio <= 1.25}] [format "core %.2f x %.2f um, ratio %.2f" [um [$core dx]] [um [$core dy]] $ratio]
}

# Pins of the top by edge
proc pin_rules_tfe_top {block} {
  global floorplan
  set die [$block getDieArea]
  set west [um [$die xMin]]
  set east [um [$die xMax]]
  set south [um [$die yMin]]
  set north [um [$die yMax]]
  set middle [expr {($west + $east) / 2}]
  set rules {}
  for {set k 0} {$k < 4} {incr k} {
    lassign [top_adc_span $block $k] low high
    lappend rules [list "adc${k}_*"] south $low $high
  }
  lassign [top_pocket $block] low high
  lappend rules $::pins(afe) south $low $high
  lappend rules {adc_clk adc_rst_n} south $west $east
  lappend rules {core_clk reg_clk} north [expr {$middle - $floorplan(clock_pin_span)}] [expr {$middle + $floorplan(clock_pin_span)}]
  lappend rules $::pins(north) north $west $east
  lappend rules $::pins(west) west $south $north
  return $rules
}

# ADC pins of slice k, seen from the top
proc top_adc_span {block k} {
  global floorplan
  set inst [$block findInst u_slice$k]
  set low 1e12
  set high -1e12
  foreach mterm [[$inst getMaster] getMTerms] {
    if {![string match adc_* [$mterm getName]]} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set low [expr {min($low, [$box xMin])}]
        set high [expr {max($high, [$box xMax])}]
      }
    }
  }
  set origin [[$inst getBBox] xMin]
  return [list [expr {[um [expr {$origin + $low}]] - $floorplan(adc_pin_margin)}] [expr {[um [expr {$origin + $high}]] + $floorplan(adc_pin_margin)}]]
}

# Pocket between slice 2 and the keep-out
proc top_pocket {block} {
  set die [$block getDieArea]
  return [list [um [[[$block findInst u_slice2] getBBox] xMax]] [expr {[um [$die xMax]] - [um [$die dx]] / 6}]]
}

# Keep-out, slice origins and channels
proc level_checks_tfe_top {block} {
  global floorplan rule
  set die [$block getDieArea]
  set ratio [expr {double([$die dx]) / [$die dy]}]
  result outline [expr {abs($ratio - $floorplan(aspect_ratio)) < 0.01}] [format "%.2f x %.2f um, ratio %.3f" [um [$die dx]] [um [$die dy]] $ratio]

  # Keep-out: a hard placement blockage and Metal1 to Metal4 blocked
  set keepout [list [expr {[um [$die xMax]] - [um [$die dx]] / 6}] [um [$die yMin]] [um [$die xMax]] [expr {[um [$die yMin]] + [um [$die dy]] / 3}]]
  set placement 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$box xMin] <= round([lindex $keepout 0] * $::dbu) && [$box yMin] <= round([lindex $keepout 1] * $::dbu)
        && [$box xMax] >= round([lindex $keepout 2] * $::dbu) - 1 && [$box yMax] >= round([lindex $keepout 3] * $::dbu) - 1} {
      set placement 1
    }
  }
  set layers {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] <= round([lindex $keepout 0] * $::dbu) && [$box yMax] >= round([lindex $keepout 3] * $::dbu) - 1 && [$box xMax] >= [$die xMax]} {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  set missing {}
  foreach layer {Metal1 Metal2 Metal3 Metal4} {
    if {$layer ni $layers} { lappend missing $layer }
  }
  set inside 0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[um [$box xMax]] > [lindex $keepout 0] + 0.001 && [um [$box yMin]] < [lindex $keepout 3] - 0.001} {
      incr inside
    }
  }
  result keepout [expr {$placement && ![llength $missing] && $inside == 0}] \
    [format "%.2f x %.2f um at the south-east corner, placement blockage %s, routing blockages missing on {%s}, %d instances inside" \
      [expr {[lindex $keepout 2] - [lindex $keepout 0]}] [expr {[lindex $keepout 3] - [lindex $keepout 1]}] \
      [expr {$placement ? "present" : "missing"}] [join $missing] $inside]

  # Slice origins on the reserved pitch, channels of at most 40 um
  set boxes {}
  for {set k 0} {$k < 4} {incr k} {
    set inst [$block findInst u_slice$k]
    set box [$inst getBBox]
    set steps [expr {[um [$box yMin]] / $rule(reserved_pitch)}]
    result slice${k}_origin [expr {abs($steps - round($steps)) < 0.0005}] \
      [format "(%.2f, %.2f) um, %.3f reserved pitches" [um [$box xMin]] [um [$box yMin]] $steps]
    lappend boxes $box
  }
  set channels {}
  for {set k 0} {$k < 3} {incr k} {
    lappend channels [um [expr {[[lindex $boxes $k+1] xMin] - [[lindex $boxes $k] xMax]}]]
  }
  lappend channels [expr {[um [[lindex $boxes 3] yMin]] - [lindex $keepout 3]}]
  set worst [tcl::mathfunc::max {*}$channels]
  set least [tcl::mathfunc::min {*}$channels]
  result channels [expr {$worst <= $floorplan(channel) + 0.0005 && $least >= 0}] \
    "between slices and over the keep-out: [lmap width $channels {format %.2f $width}] um, at most $floorplan(channel)"
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]

# Metal5 track grid
set metal5 [$tech findLayer Metal5]
set grid [$block findTrackGrid $metal5]
set pattern [$grid getGridPatternY 0]
lassign $pattern origin count step
result metal5_pitch [near [um $step] $rule(metal5_pitch)] \
  [format "%g um in the database, %g um in the rules" [um $step] $rule(metal5_pitch)]
result metal5_origin [near [um $origin] $rule(metal5_offset)] \
  [format "first track %g um above the die edge, %g um in the rules" [um $origin] $rule(metal5_offset)]

# Reserved tracks blocked across the die
set reserved {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $metal5 && [$box getDX] == [$die dx]} {
    lappend reserved [expr {([$box yMin] + [$box yMax]) / 2}]
  }
}
set reserved [lsort -integer -unique $reserved]
set wanted [expr {int(floor(([um [$die yMax]] - $rule(metal5_offset)) / $rule(reserved_pitch))) + 1}]
set misplaced 0
foreach y $reserved {
  set steps [expr {([um $y] - $rule(metal5_offset)) / $rule(reserved_pitch)}]
  if {abs($steps - round($steps)) > 0.001} {
    incr misplaced
  }
}
result reserved_tracks [expr {[llength $reserved] == $wanted && $misplaced == 0}] \
  "[llength $reserved] of $wanted reserved Metal5 tracks blocked, $misplaced off the grid"

# Supply shapes on Metal5, straps, patches and via pads alike, clear of the
# reserved tracks by the Metal5 spacing, or by the wide-metal spacing where a
# shape is wide over a long run
set wide 0
set close 0
set pitch [expr {round($rule(reserved_pitch) * $dbu)}]
set first_track [expr {round($rule(metal5_offset) * $dbu)}]
set clearance [expr {round(($rule(metal5_width) / 2 + $rule(metal5_spacing)) * $dbu)}]
set wide_clearance [expr {round(($rule(metal5_width) / 2 + $rule(metal5_wide_spacing)) * $dbu)}]
set wide_width [expr {round($rule(metal5_wide_width) * $dbu)}]
set wide_run [expr {round($rule(metal5_wide_run) * $dbu)}]
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      set spans {}
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          continue
        }
        set y [lindex [$box getViaXY] 1]
        foreach shape [$via getBoxes] {
          if {[$shape getTechLayer] eq $metal5} {
            lappend spans [list [expr {$y + [$shape yMin]}] [expr {$y + [$shape yMax]}] [$shape getDX]]
          }
        }
      } elseif {[$box getTechLayer] eq $metal5} {
        lappend spans [list [$box yMin] [$box yMax] [$box getDX]]
        if {[$box getWireShapeType] eq "STRIPE" && [um [$box getDY]] > $rule(strap_max_width) + 0.0005} {
          incr wide
        }
      }
      foreach span $spans {
        lassign $span low high run
        set below [expr {$first_track + (($low - $first_track) / $pitch) * $pitch}]
        set above [expr {$below + $pitch}]
        set needed [expr {$high - $low > $wide_width && $run >= $wide_run ? $wide_clearance : $clearance}]
        if {$low - $below < $needed || $above - $high < $needed} {
          incr close
        }
      }
    }
  }
}
result metal5_supply [expr {$wide == 0 && $close == 0}] \
  "$wide Metal5 straps wider than $rule(strap_max_width) um, $close supply shapes closer than the Metal5 spacing to a reserved track"

# Routing layers
set top_layer [[$tech findLayer $floorplan(top_signal_layer)] getRoutingLevel]
set high_pins {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
      if {!$supply && [$layer getRoutingLevel] > $top_layer} {
        lappend high_pins [$bterm getName]
      }
      if {$supply && [$layer getName] ne $floorplan(supply_pin_layer)} {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
set config [open $root/flow/$level/config.mk]
set text [read $config]
close $config
regexp -line {^export MAX_ROUTING_LAYER = (\S+)} $text -> max_layer
result routing_layers [expr {$max_layer eq $floorplan(top_signal_layer) && [llength $high_pins] == 0}] \
  "signals up to $max_layer, supply pins on $floorplan(supply_pin_layer), [llength $high_pins] pins elsewhere"

# Utilization, with cells and macros over the core and fill cells left out
set cells 0.0
set macros 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    continue
  }
  if {[[$inst getMaster] isBlock]} {
    set macros [expr {$macros + [area_of $inst]}]
  } else {
    set cells [expr {$cells + [area_of $inst]}]
  }
}
set utilization [expr {($cells + $macros) / ([um [$core dx]] * [um [$core dy]])}]
set low $floorplan(utilization_low)
set high $floorplan(utilization_high)
result utilization [expr {$utilization >= $low && $utilization <= $high}] \
  [format "%.1f%% (%.0f um2 of cells, %.0f um2 of macros), allowed %.0f%% to %.0f%%" \
    [expr {100 * $utilization}] $cells $macros [expr {100 * $low}] [expr {100 * $high}]]

# Macro orientation and legality
foreach {name orient} $floorplan(orientations) {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    result macro_$name 0 "not found"
    continue
  }
  set box [$inst getBBox]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
  result macro_$name [expr {[$inst getOrient] eq $orient && $inside && $fixed}] \
    [format "%s at (%.2f, %.2f), %s, %s" [$inst getOrient] [um [$box xMin]] [um [$box yMin]] \
      [expr {$inside ? "inside the core" : "outside the core"}] [$inst getPlacementStatus]]
}
set blocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend blocks $inst
  }
}
set overlaps 0
foreach first $blocks {
  foreach second $blocks {
    set p [$first getBBox]
    set q [$second getBBox]
    if {[$first getId] < [$second getId]
        && min([$p xMax], [$q xMax]) > max([$p xMin], [$q xMin])
        && min([$p yMax], [$q yMax]) > max([$p yMin], [$q yMin])} {
      incr overlaps
    }
  }
}
result macro_overlap [expr {$overlaps == 0}] "$overlaps overlapping pairs among [llength $blocks] macros"

# Pin sides
# Edge of a pin, and its centre along that edge
proc pin_side {bterm die} {
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$box yMin] <= [$die yMin]} { return [list south $x] }
    if {[$box yMax] >= [$die yMax]} { return [list north $x] }
    if {[$box xMin] <= [$die xMin]} { return [list west $y] }
    if {[$box xMax] >= [$die xMax]} { return [list east $y] }
    return [list inside 0]
  }
  return [list unplaced 0]
}
set misplaced {}
set checked 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set rule_side ""
  foreach {patterns side low high} [pin_rules_$level $block] {
    foreach pattern $patterns {
      if {$rule_side eq "" && [string match $pattern $name]} {
        set rule_side [list $side $low $high]
      }
    }
  }
  if {$rule_side eq ""} {
    lappend misplaced "$name (no rule)"
    continue
  }
  incr checked
  lassign $rule_side side low high
  lassign [pin_side $bterm $die] found place
  if {$found ne $side || [um $place] < $low - 0.001 || [um $place] > $high + 0.001} {
    lappend misplaced [format "%s on %s at %.2f, wanted %s %.2f to %.2f" $name $found [um $place] $side $low $high]
  }
}
result pin_sides [expr {[llength $misplaced] == 0}] \
  "$checked pins checked[expr {[llength $misplaced] ? ", misplaced: [lrange $misplaced 0 5]" : ""}]"

# Level-specific floorplan rules
level_checks_$level $block

# Scan chains
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set next NULL
    foreach pin {CLK A} {
      if {[$inst findITerm $pin] ne "NULL"} {
        set next [$inst findITerm $pin]
        break
      }
    }
    if {$next eq "NULL"} {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}

set scan_registers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
    incr scan_registers
  }
}
set chained 0
set bad_chains {}
dict for {clock bits} $scan(chains) {
  foreach bit $bits {
    set scan_out [$block findBTerm "scan_out\[$bit\]"]
    set net [$scan_out getNet]
    set chain {}
    set clocks {}
    set reached 0
    while {$net ne "NULL" && [llength $chain] <= 2 * $scan(max_length)} {
      if {[llength [lmap bterm [$net getBTerms] {expr {[$bterm getName] eq "scan_in\[$bit\]" ? 1 : [continue]}}]]} {
        set reached 1
        break
      }
      set driver [driver_of $net]
      if {$driver eq "NULL"} {
        break
      }
      set inst [$driver getInst]
      if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
        lappend chain $inst
        lappend clocks [clock_port [$inst findITerm CLK]]
        set net [[$inst findITerm SCD] getNet]
      } elseif {[$inst findITerm A] ne "NULL"} {
        set net [[$inst findITerm A] getNet]
      } else {
        break
      }
    }
    incr chained [llength $chain]
    set clocks [lsort -unique $clocks]
    set last [expr {[llength $chain] ? [[lindex $chain 0] getName] : ""}]
    set problems {}
    if {!$reached} { lappend problems "does not reach scan_in\[$bit\]" }
    if {[llength $chain] > $scan(max_length)} { lappend problems "[llength $chain] registers" }
    if {$clocks ne [list $clock]} { lappend problems "clocks $clocks" }
    if {[regexp {(^|[./])stage1(_reg)?([$/.\[]|$)} $last]} { lappend problems "ends on $last" }
    if {[llength $problems]} {
      lappend bad_chains "chain $bit: [join $problems {, }]"
    }
    puts [format "      chain %2d on %s: %d registers, last %s" $bit $clock [llength $chain] $last]
  }
}
result scan_chains [expr {[llength $bad_chains] == 0 && $chained == $scan_registers}] \
  "$chained of $scan_registers scan registers in chains of at most $scan(max_length)[expr {[llength $bad_chains] ? ": [join $bad_chains {; }]" : ""}]"

if {$failures} {
  puts "Check: $failures failed"
  exit 1
}
puts "Check: all passed"
