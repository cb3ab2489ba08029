# Antenna repair after detailed routing

source $::env(TFE_FLOW)/common/padding.tcl
source $::env(TFE_FLOW)/generated/rules.tcl
source $::env(TFE_FLOW)/common/diodes.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set padding [expr {round($rule(padding_sites) * $rule(site_width) * $dbu)}]

# Leave the clock trunks out. They were checked for antennas when they were
# routed, and their fixed wires can't be routed again here, so the antenna
# checker, which skips special nets, doesn't see them until the end.
set trunks [fixed_wire_nets $block]
foreach net $trunks {
  $net setSpecial
}
puts "Antenna repair: [llength $trunks] clock trunks with fixed wires left out"

# Repair, then legalize the new diodes and route their nets again. The
# repair places diodes without padding and can put one under a supply strap
# that its pin can't reach, which the router then never clears, so the
# legalizer moves them while every other cell is locked. The repair keeps a
# margin of 30% under the ratio, because the stricter deck on the layout
# reads some nets well above this checker: a hold buffer's input at 231 and a
# delta SRAM data pin at 247, where the limit is 200 (top-route-4).
for {set round 1} {$round <= 3} {incr round} {
  set before [diode_names $block]
  repair_antennas -ratio_margin 30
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

  legalize_alone $block $moving

  # Route again the nets of the moved diodes. A clock trunk's wire is fixed
  # and can't be routed again here, so its diodes must have moved before the
  # trunks were routed.
  foreach inst [dict values $moving] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
        continue
      }
      if {$net in $trunks} {
        utl::error FLW 957 "Antenna repair: diode [$inst getName] moved on the fixed clock trunk [$net getName]"
      }
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log -verbose 1
}

foreach net $trunks {
  $net clearSpecial
}
