# Routed ECO of the top

source $::env(SCRIPTS_DIR)/load.tcl
set results $::env(RESULTS_DIR)

# Start from the router's database, which the parasitics step keeps aside
load_design 5_route_pre_eco.odb 5_route.sdc
source $::env(TFE_FLOW)/common/padding.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Put a delay cell under every data input of the delta SRAMs. The frame
# writer drives each data bit to two SRAMs of a pair, 400 um apart, and once
# routed some of these pins came out over the SRAM's 0.6 ns slew limit at the
# slow corner and short of its hold time at the fast one (top-route-3). A
# plain buffer mended the slew, but the sharper edge raised the SRAM's hold
# time by as much as the buffer's delay, and the smallest delay cell left
# 3 ps of hold in flat timing, so the cell is the next delay cell.
set data_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_512x32_c2_bm_bist"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[string match A_DIN* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend data_pins $iterm
    }
  }
}
puts "ECO: [llength $data_pins] delta SRAM data pins to delay"

# Delay the first register of each of the top's own scan chains as well. Its
# scan input comes straight from the port buffer, and shift mode at the fast
# corner left it 7 ps short of hold (top-route-3 after the first ECO).
foreach port [$block getBTerms] {
  if {![string match scan_in* [$port getName]] || [$port getNet] eq "NULL"} {
    continue
  }
  foreach port_load [[$port getNet] getITerms] {
    set output [[$port_load getInst] findITerm X]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    set buffered [$output getNet]
    foreach iterm [$buffered getITerms] {
      if {[[$iterm getMTerm] getName] eq "SCD" && [string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]} {
        lappend data_pins $iterm
      }
    }
  }
}
puts "ECO: [llength $data_pins] pins to delay with the first registers of the top's chains"

remove_fillers
global_route -start_incremental

set touched {}
set buffers {}
foreach iterm $data_pins {
  lappend touched [$iterm getNet]
  lassign [$iterm getAvgXY] found x y
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu - 4.0}]]
  insert_buffer -buffer_cell sg13g2_dlygate4sd2_1 -load_pins [get_pins $name] -location $location \
    -buffer_name eco_sram_data_ -net_name eco_sram_data_net_
  lappend touched [$iterm getNet]
  lappend buffers [[[$iterm getNet] getFirstOutput] getInst]
}

# Repair setup, slew and capacitance on the extracted routes of the slow
# corner. The global router's wire model underestimates the top's long nets,
# and in a scratch run a path from frame_ready into the frame writer came out
# 0.29 ns short once extracted, through a nand3 driving 0.15 pF at a slew of
# 2 ns. The resizer may add and resize cells, never on the clock trunks.
set ::clock_tree_built 1
read_sdc $::env(TFE_SDC)
set_propagated_clock [all_clocks]
read_spef -corner slow $results/5_4_eco_slow.spef
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
report_worst_slack -max -digits 3
repair_design
repair_timing -setup -setup_margin 0.05

# Give every output port's buffer of the smallest size the next size up. The
# sign-off's extraction read the load of scan_out[1]'s buffer at 304.8 fF
# against its 300 fF limit (top-route-6), where this session's read it just
# under, so the repair above left it.
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {[$port getIoType] ne "OUTPUT" || $net eq "NULL"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] eq "sg13g2_buf_1"} {
    replace_cell [[$driver getInst] getName] sg13g2_buf_2
  }
}
report_worst_slack -max -digits 3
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
puts "ECO: $repaired cells added or resized by the setup and design repair"

# Legalize the new buffers alone
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $buffers} {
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

# Route again every net whose pins changed, which must not be a clock trunk
source $::env(TFE_FLOW)/common/diodes.tcl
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
puts "ECO: [llength $buffers] cells added, [llength $touched] nets routed again"
