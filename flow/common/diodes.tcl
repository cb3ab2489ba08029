# Antenna diodes and their legalization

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

# Legalize the given cells while every other cell is locked
proc legalize_alone {block moving} {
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
}

# Nets whose wire the router wrote as FIXED, which are the clock trunks
proc fixed_wire_nets {block} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    $decoder next
    if {[$decoder getWireType] eq "FIXED"} {
      lappend nets $net
    }
    $decoder -delete
  }
  return $nets
}
