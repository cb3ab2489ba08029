# Metal-only change of the routed top: CONTROL[2], pen_detected_only

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_start.odb 6_eco_start.sdc
source $::env(TFE_FLOW)/common/diodes.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set results $::env(RESULTS_DIR)
set report [open $results/eco_change.txt w]
set trunks [fixed_wire_nets $block]

# Take the routed guides as the start of the incremental global route
global_route -start_incremental

proc note {text} {
  puts "ECO change: $text"
  puts $::report $text
}

# Find one instance, net or pin, or stop
proc one_inst {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 930 "ECO change: [llength $found] instances match $pattern, where one must"
  }
  return [lindex $found 0]
}

proc one_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 931 "ECO change: no net $name"
  }
  return $net
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 932 "ECO change: [$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  utl::error FLW 933 "ECO change: [$net getName] has no driving cell"
}

# Whether a clock net comes from a port through tree buffers alone, with no
# clock gate on the way
proc ungated {net port} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return 1
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} {
      return 0
    }
    set net [pin_net $driver A]
  }
  return 0
}

# A net to take one more load from. Liberty's fanout limit is 8, so where a
# net is full, take the same signal ahead of the buffer that drives it.
proc tap_net {net} {
  set start [$net getName]
  while {[llength [$net getITerms]] - 1 >= 8} {
    set driver [driver_of $net]
    if {![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      utl::error FLW 949 "ECO change: $start has no room for a load ahead of its buffers"
    }
    set net [pin_net $driver A]
  }
  if {[$net getName] ne $start} {
    note "Tap for $start: [$net getName], ahead of its buffers"
  }
  return $net
}

proc input_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# Nets of the list that a net depends on, through logic but not through
# registers
proc support {net names {depth 0}} {
  set name [$net getName]
  if {$name in $names} {
    return [list $name]
  }
  if {$depth > 16} {
    utl::error FLW 934 "ECO change: the logic cone of [$net getName] is deeper than 16 cells"
  }
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL" || [$driver findITerm CLK] ne "NULL"} {
    return [list "other:$name"]
  }
  set found {}
  foreach input [input_nets $driver] {
    lappend found {*}[support $input $names [expr {$depth + 1}]]
  }
  return [lsort -unique $found]
}

proc bits {prefix low high} {
  set names {}
  for {set bit $low} {$bit <= $high} {incr bit} {
    lappend names "$prefix\\\[$bit\\\]"
  }
  return $names
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc um {value} {
  return [format %.1f [expr {double($value) / $::dbu}]]
}

# Register block: the run register's next state is
# nand(nand(write, data[0]), nand(write_n, run)), so the input beside run
# in its hold term is the CONTROL write enable, low when written
set run_flop [one_inst {u_regs/run$*}]
set run_net [pin_net $run_flop Q]
set write_n {}
foreach net [input_nets [driver_of [pin_net $run_flop D]]] {
  set gate [driver_of $net]
  set inputs [input_nets $gate]
  if {$run_net in $inputs} {
    foreach input $inputs {
      if {$input ne $run_net} {
        lappend write_n $input
      }
    }
  }
}
if {[llength $write_n] != 1} {
  utl::error FLW 935 "ECO change: no single CONTROL write enable beside run in its hold term"
}
set write_n [lindex $write_n 0]
set access [concat [bits access_address 0 15] {access_write access_request slice_hold}]
set write_support [support $write_n $access]
if {[lsearch -glob $write_support other:*] >= 0 || "access_write" ni $write_support} {
  utl::error FLW 936 "ECO change: [$write_n getName] does not look like the CONTROL write enable ($write_support)"
}
note "CONTROL write enable (low when written): [$write_n getName], from [llength $write_support] access nets"

# The address decode of CONTROL: the write enable's gate takes the low page
# (address bits 15 to 6 zero) and the offset (bits 5 to 0 equal to 1) as
# inputs of their own
set page {}
set offset {}
set high_bits [bits access_address 6 15]
set low_bits [bits access_address 0 5]
foreach net [input_nets [driver_of $write_n]] {
  set cone [support $net $access]
  if {[lsort $cone] eq [lsort $high_bits]} {
    lappend page $net
  } elseif {[lsort $cone] eq [lsort $low_bits]} {
    lappend offset $net
  }
}
if {[llength $page] != 1 || [llength $offset] != 1} {
  utl::error FLW 937 "ECO change: the CONTROL write enable's gate has no single page and offset decode"
}
set page [tap_net [lindex $page 0]]
set offset [tap_net [lindex $offset 0]]
set write_n [tap_net $write_n]
note "Low page decode: [$page getName]; CONTROL offset decode: [$offset getName]"

set reset_net [tap_net [pin_net $run_flop RESET_B]]

# The register block's clock leaves: the nets that clock its registers
# straight from a tree buffer. Take the one with room for a sink that lies
# nearest the register of run.
set leaves [dict create]
foreach inst [$block getInsts] {
  if {![string match u_regs/* [$inst getName]] || [$inst findITerm CLK] eq "NULL"} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL" || ![string match clkbuf_* [[driver_of $net] getName]]} {
    continue
  }
  dict set leaves [$net getName] $net
}
set clock_net ""
lassign [location $run_flop] run_x run_y
dict for {name net} $leaves {
  if {[llength [$net getITerms]] - 1 >= 8 || ![ungated $net core_clk]} {
    continue
  }
  lassign [location [driver_of $net]] x y
  set distance [expr {abs($x - $run_x) + abs($y - $run_y)}]
  if {$clock_net eq "" || $distance < $best_distance} {
    set clock_net $net
    set best_distance $distance
  }
}
if {$clock_net eq ""} {
  utl::error FLW 950 "ECO change: no clock leaf of the register block has room for a sink"
}
note "Register clock leaves: [dict size $leaves]; taken: [$clock_net getName], ungated from core_clk, [llength [$clock_net getITerms]] pins, [um $best_distance] um from run's register"
set write_data [tap_net [one_net {access_write_data\[2\]}]]
set read_data [one_net {access_read_data\[2\]}]
note "Register reset: [$reset_net getName]"

# Pen centroid: report_valid and the report clock gate share the stage 6
# enable
set valid_flop [one_inst {u_centroid/report_valid$*}]
set report_gate [one_inst {u_centroid/u_report_gate.u_cell}]
set enable [pin_net $valid_flop D]
if {[pin_net $report_gate GATE] ne $enable} {
  utl::error FLW 938 "ECO change: report_valid and the report clock gate have different enables"
}
set detected [tap_net [pin_net [one_inst {u_centroid/detected$*}] Q]]
note "Report enable: [$enable getName]; detected: [$detected getName]"

# Spare groups whose cells are all unused, by group
set groups [dict create]
foreach inst [$block getInsts] {
  set mark [odb::dbStringProperty_find $inst spare_group]
  if {$mark eq "NULL"} {
    continue
  }
  dict lappend groups [$mark getValue] $inst
}

proc unused {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] > 1} {
      return 0
    }
  }
  return 1
}

# Take the group nearest to the pins that a part joins, and from it the
# cells that the part needs
set taken {}
proc take_spares {groups needs anchors label} {
  set best ""
  set best_length 0
  dict for {group members} $groups {
    set free [dict create]
    foreach inst $members {
      if {[[$inst getMaster] getName] ne "sg13g2_tielo" && [unused $inst] && $inst ni $::taken} {
        dict lappend free [[$inst getMaster] getName] $inst
      }
    }
    set fits 1
    dict for {cell count} $needs {
      if {![dict exists $free $cell] || [llength [dict get $free $cell]] < $count} {
        set fits 0
      }
    }
    if {!$fits} {
      continue
    }
    lassign [location [lindex $members 0]] x y
    set length 0
    foreach anchor $anchors {
      lassign [location $anchor] ax ay
      incr length [expr {abs($ax - $x) + abs($ay - $y)}]
    }
    if {$best eq "" || $length < $best_length} {
      set best $group
      set best_length $length
      set best_free $free
    }
  }
  if {$best eq ""} {
    utl::error FLW 939 "ECO change: no spare group holds the cells of the $label"
  }
  set taken [dict create]
  dict for {cell count} $needs {
    set named {}
    foreach inst [dict get $best_free $cell] {
      lappend named [list [$inst getName] $inst]
    }
    set chosen {}
    foreach pair [lrange [lsort -dictionary -index 0 $named] 0 [expr {$count - 1}]] {
      lappend chosen [lindex $pair 1]
    }
    dict set taken $cell $chosen
    lappend ::taken {*}[dict get $taken $cell]
  }
  note "$label: spare group $best, [um $best_length] um in all to the [llength $anchors] cells that it joins"
  return $taken
}

set register_part [take_spares $groups \
  {sg13g2_dfrbp_1 1 sg13g2_mux2_1 1 sg13g2_nand2_1 1 sg13g2_nor2_1 2 sg13g2_inv_1 1} \
  [list $run_flop [driver_of $write_n] [driver_of $read_data] [driver_of $page] [driver_of $offset]] \
  "register and read-back"]
set report_part [take_spares $groups \
  {sg13g2_nand2_1 2 sg13g2_inv_1 2} \
  [list $valid_flop $report_gate [driver_of $enable] [driver_of $detected]] \
  "report suppression"]

# Free a spare's inputs from their tie cells, then connect its pins. A used
# spare is ordinary logic, so it loses its dont_touch.
set touched [list $clock_net $reset_net $write_n $page $offset $write_data $read_data $enable $detected]
set used {}
proc hook {inst connections} {
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      $net setDoNotTouch 0
      lappend ::touched $net
      $iterm disconnect
    }
  }
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
    lappend ::touched $net
  }
  lappend ::used [list [$inst getName] [[$inst getMaster] getName] [lindex $connections end]]
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    utl::error FLW 940 "ECO change: can't make net $name"
  }
  return $net
}

proc cell {part master index} {
  return [lindex [dict get $part $master] $index]
}

# The field's register, on the register block's clock leaf and reset
set field [new_net u_regs/pen_detected_only]
set field_n [new_net u_regs/pen_detected_only_n]
set field_next [new_net u_regs/pen_detected_only_next]
hook [cell $register_part sg13g2_mux2_1 0] [list A0 $write_data A1 $field S $write_n X $field_next]
hook [cell $register_part sg13g2_dfrbp_1 0] [list D $field_next CLK $clock_net RESET_B $reset_net Q_N $field_n Q $field]

# Read-back on bit 2 at CONTROL
set control_n [new_net u_regs/control_selected_n]
set field_read [new_net u_regs/pen_detected_only_read]
set read_n [new_net u_regs/access_read_data_2_n]
set read_new [new_net u_regs/access_read_data_2]
set read_loads {}
foreach iterm [$read_data getITerms] {
  if {[$iterm isInputSignal]} {
    lappend read_loads $iterm
  }
}
hook [cell $register_part sg13g2_nand2_1 0] [list A $page B $offset Y $control_n]
hook [cell $register_part sg13g2_nor2_1 0] [list A $control_n B $field_n Y $field_read]
hook [cell $register_part sg13g2_nor2_1 1] [list A $read_data B $field_read Y $read_n]
hook [cell $register_part sg13g2_inv_1 0] [list A $read_n Y $read_new]
foreach iterm $read_loads {
  $iterm disconnect
  $iterm connect $read_new
}
note "Read data bit 2: [llength $read_loads] loads moved from [$read_data getName] to [$read_new getName]"

# Report suppression: enable and (detected or not pen_detected_only)
set detected_n [new_net u_centroid/detected_n]
set allowed [new_net u_centroid/report_allowed]
set enable_n [new_net u_centroid/report_enable_n]
set enable_new [new_net u_centroid/report_enable]
hook [cell $report_part sg13g2_inv_1 0] [list A $detected Y $detected_n]
hook [cell $report_part sg13g2_nand2_1 0] [list A $field B $detected_n Y $allowed]
hook [cell $report_part sg13g2_nand2_1 1] [list A $enable B $allowed Y $enable_n]
hook [cell $report_part sg13g2_inv_1 1] [list A $enable_n Y $enable_new]
foreach iterm [list [$valid_flop findITerm D] [$report_gate findITerm GATE]] {
  $iterm disconnect
  $iterm connect $enable_new
}
note "Report enable: report_valid/D and the report clock gate's GATE moved to [$enable_new getName]"

foreach entry $used {
  lassign $entry name master output
  note "Spare used: $name ($master) drives [$output getName]"
}

# Drop nets that the change left without a pin
set dropped 0
set rerouted {}
foreach net [lsort -unique $touched] {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    incr dropped
  } else {
    lappend rerouted $net
  }
}

# Route again only the nets whose pins changed, none of them a clock trunk
foreach net $rerouted {
  if {$net in $trunks} {
    utl::error FLW 941 "ECO change: the fixed clock trunk [$net getName] was touched"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
note "Nets routed again: [llength $rerouted]; nets left without a pin and dropped: $dropped"
foreach net $rerouted {
  puts $report "  [$net getName]"
}
set reports $::env(REPORTS_DIR)
global_route -end_incremental -congestion_report_file $reports/congestion_eco_change.rpt

detailed_route -output_drc $reports/5_route_drc.rpt -output_maze $results/maze_eco_change.log -verbose 1

# Lift a net to Metal4 and Metal5: new guides hold the lower layers to the
# via stack in each pin's routing cell, run a Metal4 trunk in the driver's
# column and a Metal5 branch along each load's row. A load then meets only
# its own stack until Metal5 joins it to the driver, whose diffusion protects
# the whole net from that layer on.
proc lift_net {net} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set grid [$block getGCellGrid]
  set step [expr {[lindex [$grid getGridX] 1] - [lindex [$grid getGridX] 0]}]
  set layers {}
  foreach name {Metal1 Metal2 Metal3 Metal4 Metal5} {
    lappend layers [$tech findLayer $name]
  }
  if {[llength [$net getBTerms]]} {
    utl::error FLW 945 "ECO change: [$net getName] reaches a port and is not lifted"
  }

  # Each pin's routing cell and lowest layer
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set column [expr {(([$box xMin] + [$box xMax]) / 2) / $step}]
    set row [expr {(([$box yMin] + [$box yMax]) / 2) / $step}]
    set lowest 4
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        set index [lsearch $layers [$shape getTechLayer]]
        if {$index >= 0 && $index < $lowest} {
          set lowest $index
        }
      }
    }
    if {[$iterm isOutputSignal]} {
      set driver [list $column $row $lowest]
    } else {
      lappend loads [list $column $row $lowest]
    }
  }
  if {$driver eq "" || ![llength $loads]} {
    utl::error FLW 946 "ECO change: [$net getName] needs a driver and a load to be lifted"
  }

  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }

  # Via stacks up to Metal4 at every pin
  foreach pin [concat [list $driver] $loads] {
    lassign $pin column row lowest
    for {set index $lowest} {$index < 4} {incr index} {
      set guide [guide $net [lindex $layers $index] [lindex $layers [expr {$index + 1}]] $column $row $column $row $step]
      if {$index == $lowest} {
        $guide setIsConnectedToTerm 1
      }
    }
  }

  # Metal4 trunk in the driver's column over every load's row
  lassign $driver driver_column driver_row
  set low $driver_row
  set high $driver_row
  foreach load $loads {
    set row [lindex $load 1]
    set low [expr {min($low, $row)}]
    set high [expr {max($high, $row)}]
  }
  set metal4 [lindex $layers 3]
  set metal5 [lindex $layers 4]
  guide $net $metal4 $metal4 $driver_column $low $driver_column $high $step

  # Metal5 branches, and the stack from each branch down to Metal4
  foreach load $loads {
    lassign $load column row
    guide $net $metal4 $metal5 $driver_column $row $driver_column $row $step
    guide $net $metal5 $metal5 [expr {min($column, $driver_column)}] $row [expr {max($column, $driver_column)}] $row $step
  }
}

proc guide {net layer via column0 row0 column1 row1 step} {
  set box [odb::Rect]
  $box init [expr {$column0 * $step}] [expr {$row0 * $step}] [expr {($column1 + 1) * $step}] [expr {($row1 + 1) * $step}]
  return [odb::dbGuide_create $net $layer $via $box 0]
}

proc antenna_nets {report_file} {
  set file [open $report_file]
  set net_name ""
  set broken {}
  foreach line [split [read $file] "\n"] {
    if {[regexp {^Net: (\S+)} $line -> net_name]} {
      continue
    }
    if {[string match *VIOLATED* $line] && $net_name ni $broken} {
      lappend broken $net_name
    }
  }
  close $file
  return $broken
}

# Nets of the change that break the antenna rule, by the technology LEF
set antennas [check_antennas -report_file $reports/eco_change_antenna_first.rpt]
set broken [antenna_nets $reports/eco_change_antenna_first.rpt]
if {[llength $broken] != $antennas} {
  utl::error FLW 943 "ECO change: [llength $broken] nets read from the antenna report, where $antennas broke the rule"
}
note "Antenna violations after the first detailed route: $antennas ($broken)"
set lifted {}
foreach name $broken {
  set net [one_net $name]
  if {$net ni $rerouted} {
    utl::error FLW 944 "ECO change: $name breaks the antenna rule, though the change did not route it"
  }
  lappend lifted $net
}

# Release 1.3's delta SRAM pins whose gates the stricter antenna deck flags,
# traced from each marker through the SRAM's own metal to its pin. Each pin
# sees a Metal3 run of 160 to 190 um that joins its driver only through
# Metal4 and Metal5, and the SRAM's LEF gives the technology LEF's check no
# gate area to judge them by.
foreach pin {u_delta0/u_macro/A_ADDR[5] u_delta2/u_macro/A_ADDR[4] u_delta3/u_macro/A_ADDR[0]} {
  set inst [$block findInst [file dirname $pin]]
  if {$inst eq "NULL"} {
    utl::error FLW 947 "ECO change: no instance [file dirname $pin]"
  }
  set net [pin_net $inst [file tail $pin]]
  note "Stricter antenna deck: $pin on [$net getName]"
  if {$net in $trunks} {
    utl::error FLW 948 "ECO change: [$net getName] is a fixed clock trunk and can't be lifted"
  }
  lappend lifted $net
  lappend rerouted $net
}

foreach net $lifted {
  lift_net $net
  note "Lifted to Metal4 and Metal5: [$net getName]"
}
detailed_route -output_drc $reports/5_route_drc.rpt -output_maze $results/maze_eco_change.log -verbose 1
set antennas [check_antennas -report_file $reports/eco_change_antenna.rpt]
if {$antennas > 0} {
  utl::error FLW 942 "ECO change: $antennas antenna violations left, see $reports/eco_change_antenna.rpt"
}
note "Nets routed in all: [llength $rerouted]"
close $report

write_db $results/6_1_fill.odb
