# Top clock tree balance

# Long leaf nets
#
# Leaf nets route on Metal2 and Metal3, trunks on Metal4 and Metal5. In
# top-route-19 the sign-off read 173.6 ps of clock slew at the typical
# corner, against 150 ps, at four registers of the pen centroid whose leaf
# buffer stood 1,031 um away. A leaf net whose driver stands more than
# 400 um from the centre of its register clock pins gets a buffer at that
# centre, so that the long run becomes a trunk.
set leaf_reach 400
set reach_buffers 0
foreach entry [clock_net_loads] {
  lassign $entry net passing sinks
  set driver [$net getFirstOutput]
  if {[llength $passing] || ![llength $sinks] || $driver eq "NULL"} {
    continue
  }
  set registers 1
  set x 0
  set y 0
  foreach iterm $sinks {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set registers 0
    }
    lassign [$iterm getAvgXY] found sink_x sink_y
    incr x $sink_x
    incr y $sink_y
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  set count [llength $sinks]
  set reach [expr {(abs($x / $count - $driver_x) + abs($y / $count - $driver_y)) / double($dbu)}]
  if {!$registers || $reach <= $leaf_reach} {
    continue
  }
  buffer_loads [tree_buffer $net {}] $sinks reach $dbu
  incr reach_buffers
  puts [format "Clock tree: %s reached its %d registers over %.0f um, now through a buffer" [$net getName] $count $reach]
}
puts "Clock tree: $reach_buffers leaf nets over $leaf_reach um gave their registers a buffer"

# Slice clock balance

# The four slices are one hardened block, so their own clock insertion delay
# is the same, and the top's tree must bring the clock to their pins at the
# same time. Slice 3 sits alone over the keep-out at the end of the longest
# branch, and the tree builder's balance of that branch came out up to
# 0.45 ns early in the extracted routes of earlier runs. Buffers go in front
# of the earliest slice's clock pin here, before timing repair, while they
# narrow the spread of the estimated arrivals at the four pins.

set slice_master tfe_slice
set slice_clock core_clk
set balance_buffers {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1}

# Read the slice's insertion delay from its slow timing view
set view [lsearch -inline -glob $::env(ADDITIONAL_SLOW_LIBS) */${slice_master}_slow.lib]
if {$view eq ""} {
  utl::error FLW 950 "Slice balance: no slow view of $slice_master among the slow libraries"
}
set stream [open $view]
set text [read $stream]
close $stream
if {![regexp "pin\\(\"$slice_clock\"\\) \{.*?timing_type : max_clock_tree_path;.*?values\\(\"(\[0-9.\]+)\"\\)" $text match insertion]} {
  utl::error FLW 947 "Slice balance: no max_clock_tree_path for $slice_clock in $view"
}
puts [format "Slice balance: insertion delay inside the slice %.3f ns (slow view)" $insertion]

# Late arrival of the rising clock at a pin, slow corner, placement estimate
proc slice_clock_arrival {pin_name} {
  set vertex [lindex [[get_pins $pin_name] vertices] 0]
  set late ""
  dict for {key time} [::clock_arrival::edges $vertex rise max] {
    lassign $key clock corner
    if {$clock eq "core_clk" && $corner eq "slow" && ($late eq "" || $time > $late)} {
      set late $time
    }
  }
  if {$late eq ""} {
    utl::error FLW 948 "Slice balance: no core_clk arrival at $pin_name"
  }
  return [sta::time_sta_ui $late]
}

# The placement estimate times the net into a slice clock pin with the
# signal wire model, not the clock model. In top-route-17 the 1.36 mm net
# into slice 3's pin took 0.51 ns from its buffer's output under every clock
# model tried, and 0.14 ns once signals too were estimated on the trunk
# layers, where the router lays that net. With the trunk model for both, the
# four pins read 1.734, 1.730, 1.736 and 1.282 ns against 1.671, 1.822,
# 1.808 and 1.260 ns extracted; with the stock signal model slice 3 read
# 1.670 ns, and the balance added nothing. The pins' slews are read under
# the same model, and the signal model is put back after each reading.
proc slice_arrivals {slices clock_pin} {
  set_wire_rc -signal -layers $::trunk_layers
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set arrivals [dict create]
  set ::slice_slews [dict create]
  foreach inst $slices {
    set pin [$inst getName]/$clock_pin
    dict set arrivals [$inst getName] [slice_clock_arrival $pin]
    dict set ::slice_slews [$inst getName] [get_property [get_pins $pin] slew_max]
  }
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layers $::trunk_layers
  estimate_parasitics -placement
  return $arrivals
}

set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $slice_master} {
    lappend slices $inst
  }
}
if {[llength $slices] != 4} {
  utl::error FLW 949 "Slice balance: found [llength $slices] slices, not 4"
}
set slices [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $slices]

# Spread of the arrivals at the slice clock pins
proc arrival_spread {arrivals} {
  return [expr {[tcl::mathfunc::max {*}[dict values $arrivals]] - [tcl::mathfunc::min {*}[dict values $arrivals]]}]
}

# Put a buffer in front of a slice's clock pin
proc add_balance_buffer {dbu inst pin_name master} {
  set pin [$inst findITerm $pin_name]
  lassign [$pin getAvgXY] found x y
  insert_buffer -buffer_cell $master -load_pins [get_pins [$inst getName]/$pin_name] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu - 4.0}]] \
    -buffer_name clkbuf_balance_ -net_name clknet_balance_
  return [[[$pin getNet] getFirstOutput] getInst]
}

# Delay the earliest slice by one buffer at a time, of the size that leaves
# the smallest spread, while that spread shrinks. A size whose estimated slew
# at the slice pin passes 0.4 ns is not taken: the slice pin loads a buffer
# with 0.094 pF, and in top-route-15 a sg13g2_buf_1 there reached 0.614 ns
# once extracted, against the constraints' clock-path limit of 0.5 ns.
set balance_slew 0.4
set arrivals [slice_arrivals $slices $slice_clock]
set before $arrivals
set added {}
while {[llength $added] < 8} {
  set spread [arrival_spread $arrivals]
  set earliest [$block findInst [lindex [lsort -real -stride 2 -index 1 $arrivals] 0]]
  set buffer [add_balance_buffer $dbu $earliest $slice_clock [lindex $balance_buffers 0]]
  set best {}
  foreach master $balance_buffers {
    replace_cell [$buffer getName] $master
    set trial_spread [arrival_spread [slice_arrivals $slices $slice_clock]]
    if {[dict get $::slice_slews [$earliest getName]] > $balance_slew} {
      continue
    }
    if {![llength $best] || $trial_spread < [lindex $best 1]} {
      set best [list $master $trial_spread]
    }
  }
  if {![llength $best] || [lindex $best 1] >= $spread} {
    set name [$buffer getName]
    remove_buffers [list $name]
    if {[$block findInst $name] ne "NULL"} {
      utl::error FLW 955 "Slice balance: the trial buffer $name could not be taken out"
    }
    set arrivals [slice_arrivals $slices $slice_clock]
    break
  }
  replace_cell [$buffer getName] [lindex $best 0]
  lappend added "[$buffer getName] ([lindex $best 0] for [$earliest getName])"
  set arrivals [slice_arrivals $slices $slice_clock]
}

puts [format "%-10s %12s %12s %14s" slice "before ns" "after ns" "registers ns"]
foreach inst $slices {
  set name [$inst getName]
  puts [format "%-10s %12.3f %12.3f %14.3f" $name [dict get $before $name] [dict get $arrivals $name] \
    [expr {[dict get $arrivals $name] + $insertion}]]
}
puts [format "Slice balance: %d buffers added, spread across the slice clock pins %.3f ns, was %.3f (slow, estimated)" \
  [llength $added] [arrival_spread $arrivals] [arrival_spread $before]]
foreach name $added {
  puts "Slice balance: added $name"
}

# Delta SRAM clock balance
#
# The tree builder balances the delta SRAMs on a macro tree of their own.
# Once routed, in top-route-10, two of them came out 0.11 and 0.20 ns after
# the top's latest register, where this estimate had put every SRAM up to
# 0.2 ns before it, which put the spread of core_clk over all sinks at
# 0.835 ns. Buffers of an SRAM's own branch come out here, the nearest to the
# SRAM first, while its estimated arrival is later than the latest register
# less that error.
set sram_error 0.25

proc sink_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set edge [::clock_arrival::active_edge $vertex]
  set late ""
  if {$edge ne ""} {
    dict for {key time} [::clock_arrival::edges $vertex $edge max] {
      lassign $key clock corner
      if {$clock eq "core_clk" && $corner eq "slow" && ($late eq "" || $time > $late)} {
        set late $time
      }
    }
  }
  return [expr {$late eq "" ? "" : [sta::time_sta_ui $late]}]
}

proc register_latest {} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set latest ""
  foreach pin [sta::all_registers -clock_pins] {
    if {[string match RM_IHPSG13_* [[[$pin instance] cell] name]]} {
      continue
    }
    set late [sink_arrival $pin]
    if {$late ne "" && ($latest eq "" || $late > $latest)} {
      set latest $late
    }
  }
  return $latest
}

set latest [register_latest]
if {$latest eq ""} {
  utl::error FLW 946 "SRAM balance: no core_clk arrival at the top's registers"
}
set removed {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_512x32_c2_bm_bist"} {
    continue
  }
  set iterm [$inst findITerm A_CLK]
  set name "[$inst getName]/A_CLK"
  set start [sink_arrival [get_pins $name]]
  while {1} {
    set arrival [sink_arrival [get_pins $name]]
    set driver [[$iterm getNet] getFirstOutput]
    if {$arrival eq "" || $arrival <= $latest - $sram_error || $driver eq "NULL"} {
      break
    }
    set buffer [$driver getInst]
    if {![string match sg13g2_buf_* [[$buffer getMaster] getName]] || [llength [[$iterm getNet] getITerms]] != 2} {
      break
    }
    set buffer_name [$buffer getName]
    remove_buffers [list $buffer_name]
    if {[$block findInst $buffer_name] ne "NULL"} {
      utl::error FLW 945 "SRAM balance: the buffer $buffer_name could not be taken out"
    }
    lappend removed $buffer_name
    set latest [register_latest]
  }
  puts [format "SRAM balance: %s %.3f ns, now %.3f ns, latest register %.3f ns (slow, estimated)" \
    $name $start [sink_arrival [get_pins $name]] $latest]
}
puts "SRAM balance: [llength $removed] buffers taken out[expr {[llength $removed] ? ": [join $removed {, }]" : ""}]"

# Clock gate balance
#
# The tree builder balances a gated branch against the free ones coarsely.
# In top-route-15 the registers behind the gate of slot table entry 1 came
# out 0.70 ns ahead of the latest top register, and the spread over all
# sinks was 0.742 ns against 0.7. The estimate of the top's own registers
# was within 0.03 ns of the extracted routes. Buffers go in front of a
# gate's clock pin here, one at a time, while the earliest register behind
# it is more than 0.45 ns ahead of the top's latest register and its latest
# stays 0.05 ns short of that.
set gate_window 0.45
set gate_margin 0.05
set gate_buffer sg13g2_buf_16

# Register clock pins behind a gate, through the buffers of its tree
proc gate_sinks {gate} {
  set pins {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_buf_* $master]} {
        lappend nets [[$inst findITerm X] getNet]
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend pins [get_pins [$inst getName]/CLK]
      }
    }
  }
  return $pins
}

proc gate_spread {pins} {
  set times {}
  foreach pin $pins {
    set late [sink_arrival $pin]
    if {$late ne ""} {
      lappend times $late
    }
  }
  if {![llength $times]} {
    return {}
  }
  return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

set latest [register_latest]
set gate_added {}
foreach gate [$block getInsts] {
  if {[[$gate getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  set pins [gate_sinks $gate]
  set start [gate_spread $pins]
  if {![llength $start]} {
    continue
  }
  set range $start
  set count 0
  while {[lindex $range 0] < $latest - $gate_window && $count < 6} {
    lassign [[$gate findITerm CLK] getAvgXY] found x y
    insert_buffer -buffer_cell $gate_buffer -load_pins [get_pins [$gate getName]/CLK] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu - 4.0}]] \
      -buffer_name clkbuf_gate_ -net_name clknet_gate_
    set buffer [[[[$gate findITerm CLK] getNet] getFirstOutput] getInst]
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set trial [gate_spread $pins]
    if {[lindex $trial 1] > $latest - $gate_margin} {
      set name [$buffer getName]
      remove_buffers [list $name]
      if {[$block findInst $name] ne "NULL"} {
        utl::error FLW 942 "Gate balance: the trial buffer $name could not be taken out"
      }
      estimate_parasitics -placement
      sta::worst_slack_cmd max
      break
    }
    lappend gate_added [$buffer getName]
    set range $trial
    incr count
  }
  if {$count} {
    puts [format "Gate balance: %s %d buffers, registers %.3f to %.3f ns, now %.3f to %.3f ns, latest register %.3f ns (slow, estimated)" \
      [$gate getName] $count {*}$start {*}$range $latest]
  }
}
puts "Gate balance: [llength $gate_added] buffers added ahead of clock gates"
