# Routed ECO edits of the top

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

# Insert the delay cells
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

# Keep the smallest buffer out of the repair below. A net that the repair
# creates has no parasitics yet, so it sizes a new buffer for its pin loads
# alone: in top-route-20 it put a sg13g2_buf_1 on a 190 fF route, which
# then reached 1.29 ns against the 1.26 ns limit.
set_dont_use [get_lib_cells */sg13g2_buf_1]
