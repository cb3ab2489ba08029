# Routed ECO

source $::env(SCRIPTS_DIR)/load.tcl
set results $::env(RESULTS_DIR)

# Start from the router's database, which the parasitics step keeps aside
load_design 5_route_pre_eco.odb 5_route.sdc
source $::env(TFE_FLOW)/common/padding.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set touched {}
set buffers {}

# Read the routed parasitics of both corners. They are extracted with the
# sign-off's rules, via resistances and corner scaling, so the repair sees the
# loads that the sign-off reads.
set ::clock_tree_built 1
read_sdc $::env(TFE_SDC)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $results/5_4_eco_$corner.spef
}

remove_fillers
global_route -start_incremental

# Apply the level's own edits
if {[info exists ::env(TFE_ECO_EDITS)]} {
  source $::env(TFE_ECO_EDITS)
}

set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
report_worst_slack -max -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3

# Repair slew and capacitance to 15% under every limit, then setup. The wires
# that the ECO routes again move after this reading, and the sign-off must
# find every pin at least 5% under its capacitance limit. In top-route-6 the
# sign-off read scan_out[1]'s buffer at 304.8 fF of 300 where the repair,
# without a margin, had read it just under.
#
# Take the antenna diodes off the nets that they put over the fanout limit of
# 8, for the design repair only. The resizer counts each diode as a load,
# where the sign-off does not, and in a trial it split such a net with a
# buf_1 that then drove its loads at 1.38 ns. A diode adds 1.1 fF.
set diodes {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set net_diodes {}
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    incr loads
    if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} {
      lappend net_diodes $iterm
    }
  }
  if {$loads > 8 && [llength $net_diodes]} {
    foreach iterm $net_diodes {
      lappend diodes [list $iterm [$net getName]]
      $iterm disconnect
    }
  }
}
repair_design -cap_margin 15 -slew_margin 15
foreach entry $diodes {
  lassign $entry iterm name
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 959 "ECO: the net $name of diode [[$iterm getInst] getName] is gone after the design repair"
  }
  $iterm connect $net
}
puts "ECO: [llength $diodes] antenna diodes on nets of more than 8 loads left out of the design repair and connected again"
repair_timing -setup -setup_margin 0.05
report_worst_slack -max -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3

# Collect the cells that the repair added or resized, and their nets
set repaired 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend buffers $inst
    incr repaired
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend touched $net
      }
    }
  }
}
puts "ECO: $repaired cells added or resized by the design and setup repair"

# Legalize the new cells alone
source $::env(TFE_FLOW)/common/diodes.tcl
set moving [dict create]
foreach inst $buffers {
  dict set moving [$inst getName] 1
}
legalize_alone $block $moving

# Route again every net whose pins changed, which must not be a clock trunk
set trunks [fixed_wire_nets $block]
foreach net [lsort -unique $touched] {
  if {$net in $trunks} {
    utl::error FLW 958 "ECO: the fixed clock trunk [$net getName] was touched"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -output_maze $results/maze.log -verbose 1

# Repair the antennas of the rerouted nets, whose long wires now end on one
# small gate
source $::env(TFE_FLOW)/common/route_diodes.tcl

# Fill the rows again and save over the router's database
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $results/5_route.odb
puts "ECO: [llength $buffers] cells added or resized, [llength [lsort -unique $touched]] nets routed again"
