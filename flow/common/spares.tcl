# Spare cells

# Stitch the chains first, so that the stitcher never sees a spare flop
source $::env(TFE_FLOW)/common/scan_stitch.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Group contents and ties
set spare_contents {sg13g2_nand2_1 4 sg13g2_nor2_1 3 sg13g2_inv_1 4 sg13g2_mux2_1 1 sg13g2_dfrbp_1 2}
set spare_tie sg13g2_tielo
set spare_tie_fanout 8

# A group serves the registers within 180 um, which leaves 20 um of the
# 200 um goal for the moves of legalization
set spare_reach 180.0

# Grid of places, room beside a place, and the width of a group's rows
set spare_step 25.0
set spare_margin 15.0
set spare_row_width 24.0

# Row pieces by their lower edge
set row_height 0
set row_pieces [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_pieces [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
  set row_height [$box dy]
  set site_width [[$row getSite] getWidth]
}
set row_floors [lsort -integer [dict keys $row_pieces]]

proc row_floor_at {floors y} {
  set floor ""
  foreach bottom $floors {
    if {$bottom > $y} {
      break
    }
    set floor $bottom
  }
  return $floor
}

proc row_covers {pieces bottom x0 x1} {
  if {![dict exists $pieces $bottom]} {
    return 0
  }
  foreach piece [dict get $pieces $bottom] {
    if {[lindex $piece 0] <= $x0 && [lindex $piece 1] >= $x1} {
      return 1
    }
  }
  return 0
}

# Hard placement blockages, so that no group lands in the top's keep-out
set blocked {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# List the places a group fits: a point on a row with room on either side
# and a row above and below it
set margin [expr {round($spare_margin * $dbu)}]
set step [expr {round($spare_step * $dbu)}]
set candidates {}
for {set y [expr {[$core yMin] + $step / 2}]} {$y < [$core yMax]} {incr y $step} {
  set bottom [row_floor_at $row_floors $y]
  if {$bottom eq ""} {
    continue
  }
  for {set x [expr {[$core xMin] + $step / 2}]} {$x < [$core xMax]} {incr x $step} {
    set x0 [expr {$x - $margin}]
    set x1 [expr {$x + $margin}]
    if {![row_covers $row_pieces $bottom $x0 $x1] || ![row_covers $row_pieces [expr {$bottom - $row_height}] $x0 $x1]
        || ![row_covers $row_pieces [expr {$bottom + $row_height}] $x0 $x1]} {
      continue
    }
    set free 1
    foreach box $blocked {
      lassign $box bx0 by0 bx1 by1
      if {$x1 > $bx0 && $x0 < $bx1 && $y + $row_height > $by0 && $y - $row_height < $by1} {
        set free 0
      }
    }
    if {$free} {
      lappend candidates [list $x $y]
    }
  }
}
if {![llength $candidates]} {
  utl::error FLW 975 "Spares: no place on the rows for a group"
}

# Registers of the level, with macros and clock gates left out
set registers {}
foreach cell [all_registers -cells] {
  set inst [sta::sta_to_db_inst $cell]
  set master [$inst getMaster]
  if {[$master isBlock] || [string match sg13g2_slgcp* [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  lappend registers [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
if {![llength $registers]} {
  utl::error FLW 976 "Spares: the level has no registers"
}

# Bin the registers by the reach, so that each place looks at its nine
# neighbouring bins only
set reach [expr {round($spare_reach * $dbu)}]
set bins [dict create]
set index 0
foreach point $registers {
  lassign $point x y
  dict lappend bins [list [expr {$x / $reach}] [expr {$y / $reach}]] $index
  incr index
}

# Note the registers within reach of each place, and the places within
# reach of each register
set covers {}
array unset served_by
foreach point $candidates {
  lassign $point x y
  set near {}
  foreach dx {-1 0 1} {
    foreach dy {-1 0 1} {
      set key [list [expr {$x / $reach + $dx}] [expr {$y / $reach + $dy}]]
      if {![dict exists $bins $key]} {
        continue
      }
      foreach register [dict get $bins $key] {
        lassign [lindex $registers $register] rx ry
        if {hypot($rx - $x, $ry - $y) <= $reach} {
          lappend near $register
        }
      }
    }
  }
  lappend covers $near
}
set count {}
set place 0
foreach near $covers {
  lappend count [llength $near]
  foreach register $near {
    lappend served_by($register) $place
  }
  incr place
}
for {set register 0} {$register < [llength $registers]} {incr register} {
  if {![info exists served_by($register)]} {
    lassign [lindex $registers $register] x y
    utl::error FLW 977 [format "Spares: no place for a group within %.0f um of the register at (%.1f, %.1f)" \
      $spare_reach [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
}

# Serve the registers from the edge of the core inwards. The unserved
# register farthest from the centre gets a group at the place within its
# reach that serves most of the other unserved registers.
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set distances {}
set index 0
foreach point $registers {
  lassign $point x y
  lappend distances [list $index [expr {hypot($x - $centre_x, $y - $centre_y)}]]
  incr index
}
array unset served
set chosen {}
foreach entry [lsort -real -decreasing -index 1 $distances] {
  set register [lindex $entry 0]
  if {[info exists served($register)]} {
    continue
  }
  set best [lindex $served_by($register) 0]
  foreach place $served_by($register) {
    if {[lindex $count $place] > [lindex $count $best]} {
      set best $place
    }
  }
  lappend chosen $best
  foreach covered [lindex $covers $best] {
    if {[info exists served($covered)]} {
      continue
    }
    set served($covered) 1
    foreach place $served_by($covered) {
      lset count $place [expr {[lindex $count $place] - 1}]
    }
  }
}

# Drop each group whose registers all have another group within reach,
# the group with the fewest registers first
array unset reached
foreach place $chosen {
  foreach register [lindex $covers $place] {
    incr reached($register)
  }
}
set order [lsort -integer -index 1 [lmap place $chosen {list $place [llength [lindex $covers $place]]}]]
foreach entry $order {
  set place [lindex $entry 0]
  set needed 0
  foreach register [lindex $covers $place] {
    if {$reached($register) < 2} {
      set needed 1
      break
    }
  }
  if {!$needed} {
    foreach register [lindex $covers $place] {
      incr reached($register) -1
    }
    set chosen [lsearch -all -inline -not -exact $chosen $place]
  }
}

# Number the groups from south-west to north-east
set groups [lsort -integer -index 1 [lsort -integer -index 0 [lmap place $chosen {lindex $candidates $place}]]]

# Build each group in a block of three rows round its place, with the
# inputs held low through tie cells of its own and the outputs left open
set row_width [expr {round($spare_row_width * $dbu)}]
set tie_master [$db findMaster $spare_tie]
set spare_insts {}
set spare_nets {}
set group_index 0
foreach point $groups {
  lassign $point x y
  set group [format g%02d $group_index]
  set members {}
  foreach {master_name copies} $spare_contents {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      utl::error FLW 978 "Spares: no master $master_name"
    }
    set kind [regsub {^sg13g2_} $master_name {}]
    for {set copy 0} {$copy < $copies} {incr copy} {
      lappend members [odb::dbInst_create $block $master spare_${group}_${kind}_$copy]
    }
  }

  # Tie the inputs, shared evenly and within the fanout limit
  set inputs {}
  foreach inst $members {
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        lappend inputs $iterm
      }
    }
  }
  set tie_count [expr {([llength $inputs] + $spare_tie_fanout - 1) / $spare_tie_fanout}]
  set share [expr {([llength $inputs] + $tie_count - 1) / $tie_count}]
  set ties {}
  for {set first 0} {$first < [llength $inputs]} {incr first $share} {
    set name spare_${group}_tie_[llength $ties]
    set tie [odb::dbInst_create $block $tie_master $name]
    set net [odb::dbNet_create $block ${name}_net]
    [$tie findITerm L_LO] connect $net
    foreach iterm [lrange $inputs $first [expr {$first + $share - 1}]] {
      $iterm connect $net
    }
    lappend spare_nets $net
    lappend ties $tie
  }

  # Lay the cells out round the place for the legalizer to settle
  set start [expr {[row_floor_at $row_floors $y] - $row_height}]
  set left [expr {$x - $row_width / 2}]
  set left [expr {$left - ($left - [$core xMin]) % $site_width}]
  set cursor $left
  set bottom $start
  foreach inst [concat $members $ties] {
    set width [[$inst getMaster] getWidth]
    if {$cursor + $width > $left + $row_width} {
      set cursor $left
      incr bottom $row_height
      if {$bottom > $start + 2 * $row_height} {
        set bottom $start
      }
    }
    set orient [lindex [lindex [dict get $row_pieces $bottom] 0] 2]
    $inst setOrient $orient
    $inst setLocation $cursor $bottom
    $inst setPlacementStatus PLACED
    odb::dbStringProperty_create $inst spare_group $group
    lappend spare_insts $inst
    incr cursor $width
  }
  incr group_index
}

# Report the reach that the groups give
set farthest 0.0
foreach point $registers {
  lassign $point rx ry
  set nearest 1e30
  foreach group $groups {
    lassign $group x y
    set nearest [expr {min($nearest, hypot($rx - $x, $ry - $y))}]
  }
  set farthest [expr {max($farthest, $nearest)}]
}
puts [format "Spares: %d groups, %d cells, every one of %d registers within %.1f um of a group" \
  [llength $groups] [llength $spare_insts] [llength $registers] [expr {$farthest / $dbu}]]

# Join the supplies before dont_touch is set, since global_connect skips a
# dont_touch instance
global_connect
foreach inst $spare_insts {
  $inst setDoNotTouch 1
}
foreach net $spare_nets {
  $net setDoNotTouch 1
}
