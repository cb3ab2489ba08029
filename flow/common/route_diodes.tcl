# Antenna repair after detailed routing

source $::env(TFE_FLOW)/common/padding.tcl
source $::env(TFE_FLOW)/generated/rules.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set padding [expr {round($rule(padding_sites) * $rule(site_width) * $dbu)}]

proc diode_names {block} {
  set names [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} {
      dict set names [$inst getName] $inst
    }
  }
  return $names
}

# Find the diodes within the padding of a pin-dense cell
proc crowding_diodes {block padding padded_masters} {
  set rows [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} {
      continue
    }
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
  set found [dict create]
  dict for {y cells} $rows {
    set cells [lsort -integer -index 0 $cells]
    for {set index 1} {$index < [llength $cells]} {incr index} {
      lassign [lindex $cells [expr {$index - 1}]] left_x0 left_x1 left
      lassign [lindex $cells $index] right_x0 right_x1 right
      if {$right_x0 >= $left_x1 + $padding} {
        continue
      }
      if {[[$left getMaster] getType] eq "CORE_ANTENNACELL" && [[$right getMaster] getName] in $padded_masters} {
        dict set found [$left getName] $left
      }
      if {[[$right getMaster] getType] eq "CORE_ANTENNACELL" && [[$left getMaster] getName] in $padded_masters} {
        dict set found [$right getName] $right
      }
    }
  }
  return $found
}

# Repair, then legalize the new diodes and route their nets again. The
# repair places diodes without padding and can put one under a supply strap
# that its pin can't reach, which the router then never clears, so the
# legalizer moves them while every other cell is locked.
for {set round 1} {$round <= 3} {incr round} {
  set before [diode_names $block]
  if {[check_antennas]} {
    repair_antennas
  }
  set moving [crowding_diodes $block $padding $rule(padded_masters)]
  dict for {name inst} [diode_names $block] {
    if {![dict exists $before $name]} {
      dict set moving $name $inst
    }
  }
  puts "Antenna round $round: [dict size $moving] diodes to legalize"
  if {![dict size $moving]} {
    break
  }

  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $moving [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_connect

  foreach inst [dict values $moving] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log -verbose 1
}
