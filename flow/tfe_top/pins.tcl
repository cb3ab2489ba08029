# Top-level pins

source $::env(TFE_LEVEL)/settings.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set keepout_x [expr {$die_width * (1 - $floorplan(keepout_width))}]

# Ports matching the patterns that no earlier constraint has taken. Hooks run
# inside a procedure, so the list is kept in the global namespace.
set ::pins_taken {}
proc ports {block patterns} {
  set names {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {$name in $::pins_taken || [$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  lappend ::pins_taken {*}$names
  return $names
}

# ADC span of a slice: its ADC pins, widened by the margin
proc adc_span {block name margin} {
  set inst [$block findInst $name]
  set low 1e12
  set high -1e12
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[string match adc_* [$mterm getName]]} {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          set low [expr {min($low, [$box xMin])}]
          set high [expr {max($high, [$box xMax])}]
        }
      }
    }
  }
  set origin [[$inst getBBox] xMin]
  set dbu [$block getDbUnitsPerMicron]
  return [list [expr {double($origin + $low) / $dbu - $margin}] [expr {double($origin + $high) / $dbu + $margin}]]
}

# Each ADC bus under its own slice's ADC pins, the ADC clock and reset with slice 1's
for {set k 0} {$k < 4} {incr k} {
  lassign [adc_span $block u_slice$k $floorplan(adc_pin_margin)] low high
  set_io_pin_constraint -pin_names [ports $block "adc${k}_*"] -region bottom:$low-$high
  if {$k == 1} {
    set_io_pin_constraint -pin_names [ports $block {adc_clk adc_rst_n}] -region bottom:$low-$high
  }
  puts [format "Top pins: adc%d between %.2f and %.2f um" $k $low $high]
}

# AFE control in the pocket between slice 2 and the keep-out
set pocket_west [expr {double([[[$block findInst u_slice2] getBBox] xMax]) / $dbu}]
set_io_pin_constraint -pin_names [ports $block $pins(afe)] -region bottom:$pocket_west-$keepout_x

# Clocks at the middle of the north edge, the stream, pen and register ports beside them
set middle [expr {$die_width / 2}]
set_io_pin_constraint -pin_names [ports $block {core_clk reg_clk}] \
  -region top:[expr {$middle - $floorplan(clock_pin_span)}]-[expr {$middle + $floorplan(clock_pin_span)}]
set_io_pin_constraint -pin_names [ports $block $pins(north)] -region top:*

# Scan and test on the west edge
set_io_pin_constraint -pin_names [ports $block $pins(west)] -region left:*
