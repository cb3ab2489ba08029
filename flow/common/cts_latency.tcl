# Clock insertion delay and skew

# Take the late arrival of the active edge at every flop and SRAM clock pin.
# Clock gates pass the clock on, so active_edge leaves them out.
sta::worst_slack_cmd max
set arrivals {}
foreach pin [sta::all_registers -clock_pins] {
  set vertex [lindex [$pin vertices] 0]
  set edge [::clock_arrival::active_edge $vertex]
  if {$edge eq ""} {
    continue
  }
  set late {}
  dict for {key time} [::clock_arrival::edges $vertex $edge max] {
    lassign $key clock corner
    set key [list $clock $corner]
    if {![dict exists $late $key] || $time > [dict get $late $key]} {
      dict set late $key $time
    }
  }
  set macro [[[sta::sta_to_db_pin $pin] getInst] getMaster]
  set kind [expr {[$macro isBlock] ? "sram" : "flop"}]
  dict for {key time} $late {
    dict lappend arrivals $key [list [sta::time_sta_ui $time] $kind [get_full_name $pin]]
  }
}

# Print insertion delay and skew for each clock and corner
set insertion_limit 5.1
set failed 0
puts [format "%-8s %-5s %6s %8s %8s %8s %8s %8s  %s" clock corner sinks "min ns" "mean ns" "max ns" "skew ns" "sram ns" "latest sink"]
dict for {key sinks} $arrivals {
  lassign $key clock corner
  set times [lmap sink $sinks {lindex $sink 0}]
  set sram_times [lmap sink $sinks {expr {[lindex $sink 1] eq "sram" ? [lindex $sink 0] : [continue]}}]
  set latest [lindex [lsort -real -decreasing -index 0 $sinks] 0]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set sram [expr {[llength $sram_times] ? [format %.3f [tcl::mathfunc::max {*}$sram_times]] : "-"}]
  puts [format "%-8s %-5s %6d %8.3f %8.3f %8.3f %8.3f %8s  %s" $clock $corner [llength $sinks] \
    $low $mean $high [expr {$high - $low}] $sram [lindex $latest 2]]
  if {$clock eq "core_clk" && $corner eq "slow" && $high > $insertion_limit} {
    set failed 1
  }
}
if {![dict size $arrivals]} {
  utl::error FLW 941 "Clock latency: no propagated clock reaches a register"
}
if {$failed} {
  utl::error FLW 942 "Clock latency: core_clk insertion delay exceeds $insertion_limit ns at the slow corner"
}
puts "Clock latency: core_clk insertion delay within $insertion_limit ns at the slow corner"
