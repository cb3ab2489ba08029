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

# Diode targets at the slice edges, as {net x y}: each slice input pin, and
# each top gate that a slice output drives. Diodes themselves are left out.
proc slice_edge_targets {block} {
  set targets {}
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
        lappend targets [list $net $x $y]
        continue
      }
      foreach load [$net getITerms] {
        set cell [$load getInst]
        if {![$load isInputSignal] || [[$cell getMaster] isBlock]
            || [[$cell getMaster] getName] eq "sg13g2_antennanp"} {
          continue
        }
        lassign [$cell getLocation] x y
        lappend targets [list $net $x $y]
      }
    }
  }
  if {$slices != 4} {
    utl::error FLW 962 "Slice diodes: found $slices slice instances, not 4"
  }
  return $targets
}

# Report how far the diodes landed from their pins or gates
proc report_diode_distance {block what} {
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
  puts [format "%s: farthest %.1f um from its pin or gate (%s)" $what $farthest $far_name]
}

# Before global routing every target gets a diode. The global route's timing
# repair then puts hold buffers on some of these nets, each beside the
# gate that it delays, and the diode stays on one side of it, up to 480 um
# from the gates on the other (top-route-17). The stricter deck read a hold
# buffer on slice 0's pen_left[6] at 324.1 against 220, its nearest diode
# 125 um away. So after the repair, every target with no diode of its own
# net within the given distance gets one.
proc add_slice_diodes {block master {distance ""}} {
  set dbu [$block getDbUnitsPerMicron]
  set added 0
  foreach target [slice_edge_targets $block] {
    lassign $target net x y
    if {$distance ne ""} {
      set near 0
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] ne "sg13g2_antennanp"} {
          continue
        }
        lassign [$inst getLocation] diode_x diode_y
        if {abs($diode_x - $x) + abs($diode_y - $y) <= $distance * $dbu} {
          set near 1
          break
        }
      }
      if {$near} {
        continue
      }
    }
    add_diode $block $master $net $x $y
    incr added
  }
  return $added
}

set ::tfe_slice_diodes 0
if {[info exists ::tfe_slice_diode_distance]} {
  # After the global route's repair: only the missing diodes, numbered on
  # from the others and routed incrementally
  foreach inst [$block getInsts] {
    if {[regexp {^slice_diode_([0-9]+)$} [$inst getName] match number] && $number > $::tfe_slice_diodes} {
      set ::tfe_slice_diodes $number
    }
  }
  array unset ::tfe_diode_targets
  global_route -start_incremental
  set added [add_slice_diodes $block $diode_master $::tfe_slice_diode_distance]
  puts "Slice diodes: $added added where no diode of the net stood within $::tfe_slice_diode_distance um"
  detailed_placement -max_displacement {1000 100}
  check_placement -verbose
  global_connect
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_slice_diodes.rpt
  report_diode_distance $block "Slice diodes after repair"
  return
}
puts "Slice diodes: [add_slice_diodes $block $diode_master] at slice inputs and beside gates driven by a slice"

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

report_diode_distance $block "Slice diodes"
