# Sense slice pins

source $::env(TFE_LEVEL)/settings.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sort the ports into the ADC side and the top side
set south {}
set north {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set found 0
  foreach pattern $pins(south) {
    if {[string match $pattern $name]} {
      set found 1
    }
  }
  if {$found} {
    lappend south $name
  } else {
    lappend north $name
  }
}

# Put the ADC pins in the gap west of the even bank, the rest on the north edge
set core [$block getCoreArea]
set gap_start [expr {double([$core xMin]) / $dbu}]
set gap_end [expr {double([[[$block findInst $floorplan(node_even)] getBBox] xMin]) / $dbu}]
set_io_pin_constraint -pin_names $south -region bottom:$gap_start-$gap_end
set_io_pin_constraint -pin_names $north -region top:*
puts [format "Slice pins: %d south between %.2f and %.2f um, %d north" [llength $south] $gap_start $gap_end [llength $north]]
