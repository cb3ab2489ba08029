# Flat timing of the top with its slices

# Read the settings
set root [file dirname [file dirname [file normalize [info script]]]]
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
set development [expr {[info exists ::env(FLAT_DEV)] && $::env(FLAT_DEV) eq "1"}]
set instances [expr {[info exists ::env(FLAT_SLICE_INSTANCES)] ? $::env(FLAT_SLICE_INSTANCES) : "u_slice0 u_slice1 u_slice2 u_slice3"}]
set insertion_limit [expr {[info exists ::env(FLAT_INSERTION_LIMIT)] ? $::env(FLAT_INSERTION_LIMIT) : 5.1}]
set skew_limit [expr {[info exists ::env(FLAT_SKEW_LIMIT)] ? $::env(FLAT_SKEW_LIMIT) : 0.7}]
set partitions {top u_slice0 u_slice1 u_slice2 u_slice3}
set failures 0
sta::set_thread_count 2
fconfigure stdout -buffering line
file mkdir $out
set report $out/${mode}_$corner.rpt
close [open $report w]
puts "Flat timing: tfe_top, mode $mode, corner $corner, report $report"

# Print a check's result
proc result {name ok detail} {
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}

# Give up after failed checks
proc stop {} {
  puts "FAIL flat timing $::mode $::corner: $::failures checks failed"
  exit 1
}

# Run a command and return what it reports. This stands in for
# with_output_to_variable, which runs its body outside the caller's scope and
# hides the body's errors.
proc capture {body} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $body} message]
  set text [sta::redirect_string_end]
  if {$status} {
    error $message
  }
  return $text
}

# Add a section to the report
proc append_report {title text} {
  set file [open $::report a]
  puts $file "# $title\n$text"
  close $file
}

# Check the inputs
set top_verilog $::env(FLAT_TOP_VERILOG)
set top_spef $::env(FLAT_TOP_SPEF)
set slice_verilog $::env(FLAT_SLICE_VERILOG)
set slice_spef $::env(FLAT_SLICE_SPEF)
set constraints [expr {[info exists ::env(FLAT_CONSTRAINTS)] && $::env(FLAT_CONSTRAINTS) ne "" ? $::env(FLAT_CONSTRAINTS) : "$root/constraints"}]
set sdc $constraints/tfe_top.$mode.sdc
set slice_sdc $constraints/tfe_slice.$mode.sdc
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
# The kit has no 1.32 V cell view at -55 C, so the fast corner pairs the
# cells at -40 C with the SRAMs at -55 C, as the flow does.
set views [dict get {slow {slow_1p08V_125C slow_1p08V_125C} fast {fast_1p32V_m40C fast_1p32V_m55C}} $corner]
# Take the cells from the flow's platform, whose views the flow and the
# sign-off time both levels with. The kit's own cell views are a later
# revision with pin capacitance ranges, and their upper ends cost the slices'
# worst path 0.36 ns at the slow corner, so mixing them in breaks the
# comparison with either level's own timing.
if {![info exists ::env(FLOW_HOME)]} {
  result input 0 "FLOW_HOME is not set, so the platform's cell views can't be found"
  stop
}
set liberty [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_[lindex $views 0].lib]
foreach sram {256x32 512x16 512x32} {
  lappend liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_${sram}_c2_bm_bist_[lindex $views 1].lib
}
set top_parasitics 1
foreach file [list $top_verilog $slice_verilog $slice_spef $sdc $slice_sdc {*}$liberty] {
  result input [file isfile $file] $file
}
if {[file isfile $top_spef]} {
  result input 1 $top_spef
} elseif {$development} {
  puts "DEV input: $top_spef is missing, so the top is timed without parasitics"
  set top_parasitics 0
} else {
  result input 0 $top_spef
}
if {$failures} {
  stop
}

# Link the top with the slice netlist
foreach file $liberty {
  read_liberty $file
}
read_verilog $slice_verilog
read_verilog $top_verilog
if {[catch {link_design -no_black_boxes tfe_top} message]} {
  result link 0 $message
  stop
}
set cell_count [llength [get_cells -hierarchical *]]
foreach instance [lrange $partitions 1 end] {
  set slice [get_cells -quiet $instance]
  set inside [llength [get_cells -quiet $instance/*]]
  result link [expr {[llength $slice] == 1 && $inside > 0}] "$instance holds $inside cells of the slice netlist"
}
puts "Linked tfe_top: $cell_count cells"

# Find the antenna diodes in a SPEF, to put them back into the netlist. The
# final netlists leave out physical cells, but the diodes are nodes of the
# extracted RC trees, and a tree broken at a missing pin leaves its far loads
# without parasitics.
proc spef_diodes {spef design} {
  set file [open $spef]
  set names {}
  set diodes {}
  set net ""
  set found_design ""
  while {[gets $file line] >= 0} {
    if {[regexp {^\*DESIGN "(\S+)"} $line -> found_design]} {
      continue
    }
    if {[regexp {^\*(\d+) (\S+)$} $line -> index name]} {
      dict set names $index $name
    } elseif {[regexp {^\*D_NET (\S+)} $line -> net]} {
      if {[string index $net 0] eq "*"} {
        set net [dict get $names [string range $net 1 end]]
      }
      # Drop the SPEF escapes that the netlist names lack (u_a\[2\]\.b is
      # u_a[2].b), and keep those of the hierarchy divider
      regsub -all {\\([^/])} $net {\1} net
    } elseif {[regexp {^\*I \*(\d+):(\S+) I \*D (sg13g2_antenna\S*)} $line -> index pin cell]} {
      lappend diodes [list [dict get $names $index] $pin $cell $net]
    }
  }
  close $file
  result spef_design [expr {$found_design eq $design}] "$spef is of $found_design"
  return $diodes
}

# Add the diodes under one instance path
proc restore_diodes {diodes path} {
  set prefix [expr {$path eq "" ? "" : "$path/"}]
  foreach diode $diodes {
    lassign $diode instance pin cell net
    if {[llength [get_nets -quiet $prefix$net]] != 1} {
      result diodes 0 "net $prefix$net of $prefix$instance not in the netlist"
      continue
    }
    make_instance $prefix$instance [get_lib_cells */$cell]
    connect_pin $prefix$net $prefix$instance/$pin
  }
}

# Put the diodes back
set slice_diodes [spef_diodes $slice_spef tfe_slice]
foreach instance $instances {
  restore_diodes $slice_diodes $instance
}
set diode_count [expr {[llength $slice_diodes] * [llength $instances]}]
if {$top_parasitics} {
  set top_diodes [spef_diodes $top_spef tfe_top]
  restore_diodes $top_diodes ""
  incr diode_count [llength $top_diodes]
}
puts "Restored $diode_count antenna diodes"

# Read the parasitics, the top first. A slice's port nets are then joined to
# the top's nets, which a top SPEF read later would replace.
proc read_parasitics {} {
  set files {}
  if {$::top_parasitics} {
    lappend files [list $::top_spef ""]
  }
  foreach instance $::instances {
    lappend files [list $::slice_spef $instance]
  }
  foreach entry $files {
    lassign $entry spef path
    if {$path eq ""} {
      set messages [capture { read_spef $spef }]
    } else {
      set messages [capture { read_spef -path $path $spef }]
    }
    set lines [lsearch -all -inline -not [split [string trim $messages] "\n"] ""]
    set where [expr {$path eq "" ? "top" : $path}]
    set first [expr {[llength $lines] ? ", first '[lindex $lines 0]'" : ""}]
    result spef_read [expr {![llength $lines]}] "$where from $spef, [llength $lines] messages$first"
  }
}
read_parasitics

# Read the sign-off constraints on the built tree
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Apply the slice's exceptions between clocks. They name clocks only, so they
# hold flat as written, and the top's constraints lack them because the
# crossings between adc_clk and core_clk lie inside the slices.
set file [open $slice_sdc]
set exceptions 0
foreach line [split [read $file] "\n"] {
  if {[regexp {^set_(max_delay|min_delay|false_path|multicycle_path)\s.*get_clocks} $line]
      && ![regexp {get_(ports|pins|cells|nets)} $line]} {
    eval $line
    incr exceptions
  }
}
close $file
result slice_exceptions [expr {$exceptions > 0}] "$exceptions exceptions between clocks from $slice_sdc"

# Add the extra port load of a fault run
if {[info exists ::env(FLAT_EXTRA_LOAD)] && $::env(FLAT_EXTRA_LOAD) ne ""} {
  lassign $::env(FLAT_EXTRA_LOAD) port load
  set_load -pin_load $load [get_ports $port]
  puts "Extra load: $load pF on port $port"
}

# Read the parasitics again, since set_load came after them. OpenSTA adds a
# second reading to the first unless the timing was updated between, which
# the project's constraints do while they pick their reference registers.
read_parasitics
if {$failures} {
  stop
}

# Check that every loaded net has parasitics. A development run has none in
# the top, so only drivers and loads in the slices count there.
set annotation [capture { report_parasitic_annotation -report_unannotated }]
append_report "Parasitic annotation" $annotation
set counted [expr {$top_parasitics ? "*" : "u_slice*"}]

# Tell whether a driver's net has a load. The open outputs of the spare
# cells drive nothing and need no parasitics.
proc has_loads {name} {
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    return 1
  }
  set net [get_nets -quiet -of_objects $pin]
  return [expr {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction==input"]]}]
}
set unloaded 0
set section ""
set totals {}
set missing {unannotated {} partial {}}
foreach line [split $annotation "\n"] {
  if {[regexp {^Found (\d+) unannotated drivers} $line -> count]} {
    set section unannotated
    dict set totals $section $count
  } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} {
    set section partial
    dict set totals $section $count
  } elseif {[regexp {^ (\S.*)$} $line -> driver]} {
    set current $driver
    if {$section eq "unannotated" && [string match $counted $driver]} {
      if {[has_loads $driver]} {
        dict lappend missing $section $driver
      } else {
        incr unloaded
      }
    }
  } elseif {[regexp {^  (\S.*)$} $line -> load]} {
    if {$section eq "partial" && [string match $counted $current] && [string match $counted $load]} {
      dict lappend missing $section $current
    }
  } elseif {[string trim $line] ne ""} {
    result annotation 0 "unparsed line '$line'"
  }
}
if {[dict size $totals] != 2} {
  result annotation 0 "report_parasitic_annotation gave no driver counts"
} else {
  set unannotated [llength [lsort -unique [dict get $missing unannotated]]]
  set partial [llength [lsort -unique [dict get $missing partial]]]
  set scope ""
  if {$top_parasitics} {
    set unannotated [expr {[dict get $totals unannotated] - $unloaded}]
    set partial [dict get $totals partial]
  } else {
    set scope [format " in the slices, leaving out %d and %d that belong to the top" \
      [expr {[dict get $totals unannotated] - $unannotated}] [expr {[dict get $totals partial] - $partial}]]
  }
  set first [lindex [concat [dict get $missing unannotated] [dict get $missing partial]] 0]
  set example [expr {$first eq "" ? "" : ", first $first"}]
  result annotation [expr {$unannotated == 0 && $partial == 0}] \
    "$unannotated unannotated and $partial partially annotated drivers$scope$example, $unloaded drivers without a load left out"
}

# Judge setup and hold over the whole block
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
result setup [expr {$setup_wns >= 0}] [format "WNS %.3f ns, TNS %.3f ns" $setup_wns $setup_tns]
result hold [expr {$hold_wns >= 0}] [format "WNS %.3f ns, TNS %.3f ns" $hold_wns $hold_tns]
foreach side {max min} {
  set text [capture { report_checks -path_delay $side -group_path_count 5 -format end -digits 3 }]
  append_report "Worst endpoints, $side" $text
  result report [regexp -nocase {slack} $text] "worst $side endpoints written"
}

# Report the worst paths across the slice boundaries
set slice_registers {}
set top_registers {}
foreach register [all_registers -cells] {
  if {[string match u_slice* [get_full_name $register]]} {
    lappend slice_registers $register
  } else {
    lappend top_registers $register
  }
}
set crossing {}
foreach {direction from to} [list "slice to top" $slice_registers $top_registers "top to slice" $top_registers $slice_registers] {
  foreach side {max min} {
    set ends [find_timing_paths -from $from -to $to -path_delay $side -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
    set check [dict get {max setup min hold} $side]
    if {![llength $ends]} {
      result crossing 0 "$check $direction: no path found"
      dict set crossing "$check $direction" ""
      continue
    }
    set worst [lindex $ends 0]
    set slack [get_property $worst slack]
    set start [get_full_name [get_property $worst startpoint]]
    set end [get_full_name [get_property $worst endpoint]]
    dict set crossing "$check $direction" $slack
    result crossing [expr {$slack >= 0}] [format "%s %s: worst slack %.3f ns, %s to %s" $check $direction $slack $start $end]
    set text [capture {
      report_checks -from $from -to $to -path_delay $side -group_path_count 5 -endpoint_path_count 1 -format end -digits 3
      report_checks -from $from -to $to -path_delay $side -fields {slew cap fanout} -digits 3
    }]
    append_report "Crossing $check, $direction" $text
    result report [regexp -nocase {slack} $text] "$check paths $direction written"
  }
}

# Give the late arrival of core_clk's edge at a pin, empty where it has none
proc late_arrival {pin edge} {
  set late ""
  dict for {key time} [::clock_arrival::edges [lindex [$pin vertices] 0] $edge max] {
    if {[lindex $key 0] eq "core_clk" && ($late eq "" || $time > $late)} {
      set late $time
    }
  }
  return $late
}

# Take the late arrival of core_clk's active edge at every flop and SRAM
# clock pin. Clock gates pass the clock on, so active_edge leaves them out.
sta::worst_slack_cmd max
set sinks {}
foreach pin [sta::all_registers -clock_pins] {
  set edge [::clock_arrival::active_edge [lindex [$pin vertices] 0]]
  if {$edge eq ""} {
    continue
  }
  set late [late_arrival $pin $edge]
  if {$late eq ""} {
    continue
  }
  set name [get_full_name $pin]
  set partition [expr {[regexp {^(u_slice\d+)/} $name -> slice] ? $slice : "top"}]
  set kind [expr {[string match RM_IHPSG13_* [[[$pin instance] cell] name]] ? "sram" : "flop"}]
  dict lappend sinks $partition [list [sta::time_sta_ui $late] $kind $name]
}

# Take the late arrival at each slice's clock pin. The pin is hierarchical, so
# the latest of the cells it drives inside the slice stands for it.
set pin_times {}
foreach instance [lrange $partitions 1 end] {
  set times {}
  foreach load [get_pins -quiet -of_objects [get_nets -quiet $instance/core_clk]] {
    set late [late_arrival $load rise]
    if {$late ne ""} {
      lappend times [sta::time_sta_ui $late]
    }
  }
  if {[llength $times]} {
    dict set pin_times $instance [tcl::mathfunc::max {*}$times]
  } else {
    result clock_pin 0 "core_clk reaches no cell behind $instance/core_clk"
  }
}

# Print the arrivals by partition
set table [format "%-9s %6s %6s %8s %8s %8s %8s  %s" partition sinks srams "pin ns" "min ns" "mean ns" "max ns" "latest sink"]
set all_times {}
foreach partition $partitions {
  if {![dict exists $sinks $partition]} {
    result clock_sinks 0 "core_clk reaches no flop or SRAM in $partition"
    continue
  }
  set list [dict get $sinks $partition]
  set times [lmap sink $list {lindex $sink 0}]
  set srams [llength [lsearch -all -index 1 $list sram]]
  set latest [lindex [lsort -real -decreasing -index 0 $list] 0]
  set pin [expr {[dict exists $pin_times $partition] ? [format %.3f [dict get $pin_times $partition]] : "-"}]
  lappend all_times {*}$times
  append table "\n" [format "%-9s %6d %6d %8s %8.3f %8.3f %8.3f  %s" $partition [llength $times] $srams $pin \
    [tcl::mathfunc::min {*}$times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
    [tcl::mathfunc::max {*}$times] [lindex $latest 2]]
}
if {[dict size $pin_times]} {
  set pins [dict values $pin_times]
  append table "\n" [format "slice clock pins %.3f to %.3f ns, spread %.3f ns" \
    [tcl::mathfunc::min {*}$pins] [tcl::mathfunc::max {*}$pins] \
    [expr {[tcl::mathfunc::max {*}$pins] - [tcl::mathfunc::min {*}$pins]}]]
}
puts $table
append_report "core_clk arrival at the sinks, late" $table
set file [open $out/${mode}_$corner.clock w]
puts $file $table
close $file

# Judge insertion delay at the slow corner and skew across partitions
if {[llength $all_times]} {
  set insertion [tcl::mathfunc::max {*}$all_times]
  set skew [expr {$insertion - [tcl::mathfunc::min {*}$all_times]}]
  set detail [format "core_clk %.3f ns at the latest of %d sinks, limit %.1f ns" $insertion [llength $all_times] $insertion_limit]
  if {$corner eq "slow"} {
    result insertion [expr {$insertion <= $insertion_limit}] $detail
  } else {
    puts "Insertion: $detail, judged at the slow corner only"
  }
  result skew [expr {$skew <= $skew_limit}] [format "core_clk spread %.3f ns over all partitions, limit %.1f ns" $skew $skew_limit]
} else {
  set insertion ""
  set skew ""
}

# Take the clock-path transition limit from the constraints, the tightest where
# several are set, unless the run gives its own
set clock_limits {}
set file [open $sdc]
foreach line [split [read $file] "\n"] {
  if {[regexp {^\s*set_max_transition\s} $line] && [string match *-clock_path* $line]
      && [regexp {\s(\d*\.?\d+)(\s|$)} $line -> value]} {
    lappend clock_limits $value
  }
}
close $file
if {[info exists ::env(FLAT_CLOCK_SLEW_LIMIT)] && $::env(FLAT_CLOCK_SLEW_LIMIT) ne ""} {
  set clock_limit $::env(FLAT_CLOCK_SLEW_LIMIT)
  set clock_limit_source FLAT_CLOCK_SLEW_LIMIT
} elseif {[llength $clock_limits]} {
  set clock_limit [tcl::mathfunc::min {*}$clock_limits]
  set clock_limit_source [file tail $sdc]
} else {
  set clock_limit ""
  set clock_limit_source ""
}

# Collect the pins of every clock tree, top-level ports included. OpenSTA
# applies a -clock_path limit to ideal clocks only, so the propagated trees
# are judged here.
set clock_pins {}
foreach pin [get_pins -hierarchical *] {
  if {[$pin is_leaf] && [sta::is_clock $pin]} {
    dict set clock_pins [get_full_name $pin] $pin
  }
}
foreach port [get_ports *] {
  set pin [sta::get_port_pin $port]
  if {[sta::is_clock $pin]} {
    dict set clock_pins [get_full_name $pin] $pin
  }
}

# Print an electrical result and keep it for the summary. A development run
# has neither the top's parasitics nor its clock tree, so a limit exceeded
# there is shown but not counted. A check that can't run counts in any run.
set electrical_lines {}
proc electrical {name ok detail {limit 1}} {
  set word [expr {$ok ? "PASS" : "FAIL"}]
  if {!$ok && $limit && !$::top_parasitics} {
    set word DEV
  } elseif {!$ok} {
    incr ::failures
  }
  puts "$word $name: $detail"
  lappend ::electrical_lines "$word $name: $detail"
}

# Print one more pin over its limit, not counted again
proc electrical_pin {name detail} {
  set line "[expr {$::top_parasitics ? "FAIL" : "DEV"}] $name: $detail"
  puts $line
  lappend ::electrical_lines $line
}

# Format one pin's figure against its limit
proc pin_figure {entry unit} {
  lassign $entry name limit value ratio
  if {$unit eq ""} {
    return [format "%s %d of %d (ratio %.3f)" $name $value $limit $ratio]
  }
  return [format "%s %.4f of %.4f %s (ratio %.3f)" $name $value $limit $unit $ratio]
}

# Read the slew, capacitance and fanout checks of every pin
set checks [capture { report_check_types -max_slew -max_capacitance -max_fanout -max_count 100000000 -digits 4 }]
set headers {"max slew" slew "max capacitance" capacitance "max fanout" fanout}
set entries {slew {} capacitance {} fanout {}}
set kind ""
set unparsed {}
foreach line [split $checks "\n"] {
  if {[dict exists $headers $line]} {
    set kind [dict get $headers $line]
  } elseif {$kind ne "" && [regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+)?\s*\((MET|VIOLATED)\)$} $line -> name limit value]
            && $limit > 0} {
    dict lappend entries $kind [list $name $limit $value [expr {double($value) / $limit}]]
  } elseif {[string trim $line] ne "" && ![regexp {^(Pin\s+Limit\s|-+$)} $line]} {
    lappend unparsed $line
  }
}
if {[llength $unparsed]} {
  electrical electrical 0 "[llength $unparsed] unparsed lines from report_check_types, first '[lindex $unparsed 0]'" 0
}

# Judge one kind of limit by the ratio of value to limit, naming the worst pins
proc judge_limits {kind list unit} {
  if {![llength $list]} {
    electrical electrical 0 "$kind: report_check_types gave no pin" 0
    return ""
  }
  set sorted [lsort -real -decreasing -index 3 $list]
  set over 0
  foreach entry $sorted {
    if {[lindex $entry 3] <= 1.0} {
      break
    }
    incr over
  }
  set worst [lindex $sorted 0]
  if {$over} {
    electrical electrical 0 "$kind over the limit at $over of [llength $list] pins, worst [pin_figure $worst $unit]"
    foreach entry [lrange $sorted 1 [expr {min($over, 5) - 1}]] {
      electrical_pin electrical "$kind at [pin_figure $entry $unit]"
    }
  } else {
    electrical electrical 1 "$kind within the limit at [llength $list] pins, worst [pin_figure $worst $unit]"
  }
  set shown [lrange $sorted 0 [expr {max($over, 20) - 1}]]
  append_report "Electrical, $kind, worst pins by ratio" [join [lmap entry $shown {pin_figure $entry $unit}] "\n"]
  return $worst
}

# Judge slew, with the clock-path limit on the clock trees, and capacitance
set groups [dict create "data slew" {} "clock path slew" {}]
foreach entry [dict get $entries slew] {
  lassign $entry name limit value
  if {![dict exists $clock_pins $name]} {
    dict lappend groups "data slew" $entry
    continue
  }
  if {$clock_limit ne "" && $clock_limit < $limit} {
    set limit $clock_limit
  }
  dict lappend groups "clock path slew" [list $name $limit $value [expr {double($value) / $limit}]]
}
set worst_pins {}
foreach {kind unit} {"data slew" ns "clock path slew" ns} {
  dict set worst_pins $kind [judge_limits $kind [dict get $groups $kind] $unit]
}
dict set worst_pins capacitance [judge_limits capacitance [dict get $entries capacitance] pF]

# Count the antenna diodes among the loads of a driver
proc diode_loads {name} {
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    set pin [sta::get_port_pin [get_ports $name]]
  }
  # A top-level port's pin has no net of its own, so the net of the same
  # name stands in
  set net [$pin net]
  if {$net eq "NULL"} {
    set net [get_nets -quiet $name]
  }
  if {![llength $net]} {
    return 0
  }
  set count 0
  set iterator [$net connected_pin_iterator]
  while {[$iterator has_next]} {
    set load [$iterator next]
    if {[$load is_leaf] && [$load is_load]
        && [string match sg13g2_antenna* [[[$load instance] liberty_cell] name]]} {
      incr count
    }
  }
  $iterator finish
  return $count
}

# Judge fanout without the antenna diodes, which OpenSTA counts as loads.
# Leaving them out only lowers a count, so the drivers are recounted in
# OpenSTA's order until none left can be over the limit or beat the worst.
set fanout [lsort -real -decreasing -index 3 [dict get $entries fanout]]
set diodes 0
set best ""
set recounted 0
foreach entry $fanout {
  lassign $entry name limit value ratio
  if {$ratio <= 1.0 && $best ne "" && $ratio <= $best} {
    break
  }
  set found [diode_loads $name]
  incr diodes $found
  set ratio [expr {double($value - $found) / $limit}]
  lset fanout $recounted [list $name $limit [expr {$value - $found}] $ratio]
  if {$best eq "" || $ratio > $best} {
    set best $ratio
  }
  incr recounted
}
puts "Fanout: $recounted drivers recounted without their $diodes antenna diode loads"
dict set worst_pins fanout [judge_limits fanout $fanout ""]

# Judge the slew at every clock tree pin against the clock-path limit. A
# spare flop's clock pin is held by a tie cell and belongs to no tree.
proc tied_pin {pin} {
  foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction==output"] {
    if {[string match sg13g2_tie* [get_property [get_cells -of_objects $driver] ref_name]]} {
      return 1
    }
  }
  return 0
}
set sinks {}
set tied 0
foreach pin [sta::all_registers -clock_pins] {
  if {[tied_pin $pin]} {
    incr tied
  } else {
    lappend sinks $pin
  }
}
puts "Clock slew: $tied register clock pins held by tie cells left out"
set missing [lmap pin $sinks {expr {[dict exists $clock_pins [get_full_name $pin]] ? [continue] : [get_full_name $pin]}}]
set clock_read 0
set clock_over {}
set clock_worst ""
set worst_text ""
set unread {}
dict for {name pin} $clock_pins {
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew]} {
    lappend unread $name
    continue
  }
  incr clock_read
  if {$clock_worst eq "" || $slew > [lindex $clock_worst 1]} {
    set clock_worst [list $name $slew]
  }
  if {$clock_limit ne "" && $slew > $clock_limit} {
    lappend clock_over [list $name $slew]
  }
}
set sinks_found [expr {[llength $sinks] - [llength $missing]}]
set counts "$clock_read clock tree pins read, $sinks_found of [llength $sinks] register and SRAM clock pins among them"
if {$clock_worst ne ""} {
  set worst_text [format "worst %s %.4f ns" {*}$clock_worst]
}
if {$clock_limit eq ""} {
  electrical clock_slew 0 "$sdc sets no set_max_transition -clock_path, and FLAT_CLOCK_SLEW_LIMIT is not set" 0
} elseif {!$clock_read} {
  electrical clock_slew 0 "no clock tree pin read" 0
} elseif {![llength $sinks]} {
  electrical clock_slew 0 "$clock_read clock tree pins read, but the netlist has no register or SRAM clock pin" 0
} elseif {[llength $missing]} {
  electrical clock_slew 0 "$counts, first missing [lindex $missing 0]" 0
} elseif {[llength $unread]} {
  electrical clock_slew 0 "$counts, [llength $unread] without a slew, first [lindex $unread 0]" 0
} elseif {[llength $clock_over]} {
  electrical clock_slew 0 [format "%d of %d clock tree pins over %.3f ns (%s), %s" [llength $clock_over] $clock_read \
    $clock_limit $clock_limit_source $worst_text]
  foreach entry [lrange [lsort -real -decreasing -index 1 $clock_over] 1 4] {
    electrical_pin clock_slew [format "%s %.4f ns" {*}$entry]
  }
} else {
  electrical clock_slew 1 [format "%s, %s, limit %.3f ns (%s)" $counts $worst_text $clock_limit $clock_limit_source]
}

# Keep the electrical lines for the summary
set file [open $out/${mode}_$corner.electrical w]
puts $file [join $electrical_lines "\n"]
close $file

# Write the summary row
set row [list $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns]
foreach key {"setup slice to top" "setup top to slice" "hold slice to top" "hold top to slice"} {
  lappend row [dict get $crossing $key]
}
lappend row $insertion $skew
foreach kind {capacitance "data slew"} {
  lappend row [lindex [dict get $worst_pins $kind] 3]
}
lappend row [lindex $clock_worst 1]
set figures {}
foreach value $row {
  if {[string is double -strict $value]} {
    lappend figures [format %.3f $value]
  } elseif {$value eq ""} {
    lappend figures -
  } else {
    lappend figures $value
  }
}
set verdict [expr {$failures ? "FAIL" : ($top_parasitics ? "PASS" : "DEV")}]
set file [open $out/${mode}_$corner.row w]
puts $file [format "%-6s %-5s %8s %9s %8s %9s %8s %8s %8s %8s %9s %7s %6s %6s %6s  %s" {*}$figures $verdict]
close $file

if {$failures} {
  stop
}
if {!$top_parasitics} {
  puts "DEV flat timing $mode $corner: no check failed, but the top had no parasitics"
} else {
  puts "PASS flat timing $mode $corner"
}
