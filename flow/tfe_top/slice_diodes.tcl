# Antenna diodes at the slice edges

# The slice's abstract carries no antenna areas, so the antenna checker can't
# judge a net that crosses a slice edge, and the repair never protects it.
# Give every such net a diode of its own: one at each slice input, where the
# top's wire meets the slice's gates, and one beside each top gate that a
# slice output drives.
set db [ord::get_db]
set block [ord::get_db_block]
set diode_master [$db findMaster sg13g2_antennanp]
if {$diode_master eq "NULL"} {
  utl::error FLW 961 "Slice diodes: sg13g2_antennanp not found"
}

proc add_diode {block master net x y} {
  set name "slice_diode_[incr ::tfe_slice_diodes]"
  set diode [odb::dbInst_create $block $master $name]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
  set ::tfe_diode_targets($name) [list $x $y]
}

set ::tfe_slice_diodes 0
set input_diodes 0
set gate_diodes 0
set slices 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "tfe_slice"} {
    continue
  }
  incr slices
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      add_diode $block $diode_master $net $x $y
      incr input_diodes
      continue
    }
    foreach load [$net getITerms] {
      set cell [$load getInst]
      if {![$load isInputSignal] || [[$cell getMaster] isBlock]} {
        continue
      }
      lassign [$cell getLocation] x y
      add_diode $block $diode_master $net $x $y
      incr gate_diodes
    }
  }
}
if {$slices != 4} {
  utl::error FLW 962 "Slice diodes: found $slices slice instances, not 4"
}
puts "Slice diodes: $input_diodes at slice inputs and $gate_diodes beside gates driven by a slice"

# Antenna diodes at the top's SRAM inputs

# An SRAM input is reached by a lower-metal run that can join its driver only
# through Metal4 or Metal5, and the kit's deck counts the SRAM's gate against
# that run alone when no diffusion joins it on the same level (ratios up to
# 257 against 200 in earlier routes). The flow's checker takes the gate area
# from the SRAM's LEF and passes these nets, so give each driven input its own
# diode at the pin. Clock pins and tied pins are left out.
set sram_diodes 0
set srams 0
foreach inst [$block getInsts] {
  if {![string match "RM_IHPSG13_*" [[$inst getMaster] getName]]} {
    continue
  }
  incr srams
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || ![$iterm isInputSignal]
        || [string match "*CLK*" [[$iterm getMTerm] getName]]} {
      continue
    }
    set tied 0
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [string match "sg13g2_tie*" [[[$driver getInst] getMaster] getName]]} {
        set tied 1
      }
    }
    if {$tied} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    add_diode $block $diode_master $net $x $y
    incr sram_diodes
  }
}
if {$srams != 4} {
  utl::error FLW 963 "SRAM diodes: found $srams SRAM instances in the top, not 4"
}
puts "SRAM diodes: $sram_diodes at the inputs of $srams SRAMs"

# Legalize the diodes and join their supplies. The other cells may move too.
# The five rows under the slices' ADC pins are full of hold buffers, so the
# diodes there may go further along the rows than the default search allows.
detailed_placement -max_displacement {1000 100}
check_placement -verbose
global_connect

# Report how far the diodes landed from their pins or gates
set dbu [$block getDbUnitsPerMicron]
set farthest 0
set far_name ""
foreach {name target} [array get ::tfe_diode_targets] {
  lassign $target x y
  lassign [[$block findInst $name] getLocation] placed_x placed_y
  set distance [expr {double(abs($placed_x - $x) + abs($placed_y - $y)) / $dbu}]
  if {$distance > $farthest} {
    set farthest $distance
    set far_name $name
  }
}
puts [format "Slice diodes: farthest %.1f um from its pin or gate (%s)" $farthest $far_name]
