# Hand-off view check of the top

# Read the settings. They live in one array, since the flat loading below
# sets plain globals of its own (root, mode, corner, out, views).
array set check {}
set check(root) [file dirname [file dirname [file normalize [info script]]]]
set check(part) $::env(CHECK_PART)
set check(corner) $::env(CHECK_CORNER)
set check(out) $::env(CHECK_OUT)
set check(views) $::env(CHECK_VIEWS)
set check(limit) [expr {[info exists ::env(CHECK_LIMIT)] ? $::env(CHECK_LIMIT) : 0.050}]
set check(count) [expr {[info exists ::env(CHECK_ARCS)] ? $::env(CHECK_ARCS) : 6}]
set check(side) [dict get {slow max fast min} $check(corner)]
set check(name) [dict get {max setup min hold} $check(side)]
set check(arcs) $check(out)/arcs_$check(corner).txt
set failures 0
fconfigure stdout -buffering line
file mkdir $check(out)
puts "Hand-off check: tfe_top, $check(part) at the $check(corner) corner, views $check(views)"

# Print a check's result
proc result {name ok detail} {
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}

# Print the session's verdict and end it
proc finish {} {
  if {$::failures} {
    puts "FAIL handoff check $::check(part) $::check(corner): $::failures checks failed"
    exit 1
  }
  puts "PASS handoff check $::check(part) $::check(corner)"
  exit 0
}

# Run a command and return what it reports
proc report_text {body} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $body} message]
  set text [sta::redirect_string_end]
  if {$status} {
    error $message
  }
  return $text
}

# Worst slack of the paths a find_timing_paths selection gives, or ""
proc worst {args} {
  set ends [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    return ""
  }
  set slack [get_property [lindex $ends 0] slack]
  return [expr {[string is double -strict $slack] && abs($slack) < 1e6 ? $slack : ""}]
}

if {$check(part) eq "blackbox"} {
  # Check the inputs
  set cells_view [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $check(corner)]
  set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
  set tech $platform/lef/sg13g2_tech.lef
  set cells $platform/lib/sg13g2_stdcell_$cells_view.lib
  set lef [expr {[info exists ::env(CHECK_LEF)] ? $::env(CHECK_LEF) : "$check(views)/tfe_top.lef"}]
  set liberty [expr {[info exists ::env(CHECK_LIBERTY)] ? $::env(CHECK_LIBERTY) : "$check(views)/tfe_top_$check(corner).lib"}]
  set sdc $check(views)/tfe_top.func.sdc
  foreach file [list $tech $cells $lef $liberty $sdc] {
    result input [expr {[file isfile $file] && [file size $file] > 0}] $file
  }
  if {$failures} {
    finish
  }

  # Compare the view's nominal conditions with the cells of the corner
  proc nominal {file} {
    set handle [open $file]
    set head [read $handle 20000]
    close $handle
    set found {}
    foreach key {nom_voltage nom_temperature} {
      if {[regexp "$key\\s*:\\s*(\[-0-9.\]+)" $head -> value]} {
        lappend found $value
      } else {
        lappend found ?
      }
    }
    regexp {^\s*library\s*\(\s*"?([^")]+)"?\s*\)} $head -> name
    return [list [expr {[info exists name] ? $name : "?"}] {*}$found]
  }
  lassign [nominal $liberty] library voltage temperature
  lassign [nominal $cells] cells_library cells_voltage cells_temperature
  set same [expr {[string is double -strict $voltage] && [string is double -strict $temperature]
    && $voltage == $cells_voltage && $temperature == $cells_temperature}]
  result liberty_corner $same "library $library at $voltage V and $temperature C, the $check(corner) cells are at $cells_voltage V and $cells_temperature C"

  # Read the abstract and check its pins
  read_lef $tech
  read_lef $platform/lef/sg13g2_stdcell.lef
  read_lef $lef
  set master [[ord::get_db] findMaster tfe_top]
  if {$master eq "NULL"} {
    result lef 0 "$lef has no macro tfe_top"
    finish
  }
  set lef_pins [dict create]
  set supplies {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      lappend supplies "[$mterm getName] [$mterm getSigType]"
      dict set lef_pins [$mterm getName] supply
    } else {
      dict set lef_pins [$mterm getName] [string tolower [$mterm getIoType]]
    }
  }
  set handle [open $lef]
  set lef_text [read $handle]
  close $handle
  set gate_areas [regexp -all {ANTENNAGATEAREA} $lef_text]
  set diff_areas [regexp -all {ANTENNADIFFAREA} $lef_text]
  set signals [expr {[dict size $lef_pins] - [llength $supplies]}]
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  result lef [expr {[$master isBlock] && $signals > 0}] [format "tfe_top is %s of %.2f x %.2f um with %d signal pins" \
    [$master getType] [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}] $signals]
  result lef_supplies [expr {[llength [lsearch -all $supplies "* POWER"]] > 0 && [llength [lsearch -all $supplies "* GROUND"]] > 0}] \
    "supply pins [join $supplies {, }]"
  result lef_antenna [expr {$gate_areas > 0 && $diff_areas > 0}] "$gate_areas pins with a gate area, $diff_areas with a diffusion area"

  # Read the timing view and match its pins to the abstract
  read_liberty $cells
  read_liberty $liberty
  set cell [get_lib_cells -quiet $library/tfe_top]
  if {[llength $cell] != 1} {
    result liberty 0 "$liberty has no cell tfe_top in library $library"
    finish
  }
  set declarations {}
  set connections {}
  set liberty_pins [dict create]
  foreach port [get_lib_pins -of_objects $cell] {
    set direction [get_property $port direction]
    if {[$port is_bus]} {
      regexp {^(\S+)\[(\d+):(\d+)\]$} [$port bus_name] -> base from to
      lappend declarations "  $direction \[$from:$to\] $base;"
      lappend connections ".$base\($base\)"
    } elseif {[$port is_pwr_gnd]} {
      continue
    } else {
      dict set liberty_pins [get_name $port] $direction
      if {![$port is_bus_bit]} {
        lappend declarations "  $direction [get_name $port];"
        lappend connections ".[get_name $port]\([get_name $port]\)"
      }
    }
  }
  set handle [open $liberty]
  set liberty_text [read $handle]
  close $handle
  foreach {match supply} [regexp -all -inline {pg_pin\("?([^")]+)"?\)} $liberty_text] {
    dict set liberty_pins $supply supply
  }
  set mismatched {}
  foreach pin [lsort -unique [concat [dict keys $lef_pins] [dict keys $liberty_pins]]] {
    set in_lef [expr {[dict exists $lef_pins $pin] ? [dict get $lef_pins $pin] : "none"}]
    set in_liberty [expr {[dict exists $liberty_pins $pin] ? [dict get $liberty_pins $pin] : "none"}]
    if {$in_lef ne $in_liberty} {
      lappend mismatched "$pin (LEF $in_lef, Liberty $in_liberty)"
    }
  }
  result view_pins [expr {![llength $mismatched] && [dict size $liberty_pins] > 0}] \
    "[dict size $liberty_pins] Liberty pins against [dict size $lef_pins] LEF pins, supplies included, [llength $mismatched] differ[expr {[llength $mismatched] ? ", first [lrange $mismatched 0 2]" : ""}]"
  if {$failures} {
    finish
  }

  # Place the view in a netlist of its own, with the top's port names
  set wrapper $check(out)/tfe_top_check_$check(corner).v
  set handle [open $wrapper w]
  puts $handle "module tfe_top_check ([join [lmap item $declarations {lindex [string trimright $item {;}] end}] {, }]);"
  puts $handle [join $declarations "\n"]
  puts $handle "  tfe_top u_top ([join $connections {, }]);"
  puts $handle "endmodule"
  close $handle
  read_verilog $wrapper
  link_design tfe_top_check
  set linked [get_cells -quiet u_top]
  set reference [expr {[llength $linked] == 1 ? [get_property $linked ref_name] : "nothing"}]
  result link [expr {$reference eq "tfe_top"}] "u_top of $reference in $wrapper"

  # Take each clock's insertion delay from the view's clock tree paths, as
  # the midpoint of its earliest and latest sink
  set insertion [dict create]
  set bounds [dict create]
  set pin ""
  set clock 0
  set sense ""
  set bound ""
  foreach line [split $liberty_text "\n"] {
    if {[regexp {^    (?:pin|pg_pin|bus)\("?([^")]+)"?\)} $line -> pin]} {
      set clock 0
      set bound ""
    } elseif {[regexp {^\s*clock : true;} $line]} {
      set clock 1
    } elseif {!$clock} {
      continue
    } elseif {[regexp {^\s*timing\(\)} $line]} {
      set sense ""
      set bound ""
    } elseif {[regexp {timing_sense : (\w+);} $line -> sense]} {
    } elseif {[regexp {timing_type : (min|max)_clock_tree_path;} $line -> bound]} {
    } elseif {$bound ne "" && $sense eq "positive_unate" && [regexp {values\("([-0-9.eE+]+)"\)} $line -> value]} {
      if {![dict exists $bounds $pin $bound]} {
        dict set bounds $pin $bound $value
      }
    }
  }
  dict for {pin found} $bounds {
    if {[dict exists $found min] && [dict exists $found max]} {
      dict set insertion $pin [expr {([dict get $found min] + [dict get $found max]) / 2.0}]
      puts [format "Insertion: %s %.3f ns, midpoint of %.3f and %.3f ns" $pin [dict get $insertion $pin] \
        [dict get $found min] [dict get $found max]]
    }
  }
  result insertion [expr {[dict size $insertion] > 0}] "clock tree paths of [join [dict keys $insertion] {, }]"

  # Shift the port budgets by the insertion of their clock. The budgets
  # count from the clock's mean arrival at the registers, which the view
  # holds inside its arcs, so an input arrives later and an output is due
  # earlier by that insertion.
  set check(shifted) 0
  proc shift_budget {command sign args} {
    set clock ""
    set delay ""
    set words {}
    for {set index 0} {$index < [llength $args]} {incr index} {
      set word [lindex $args $index]
      if {$word eq "-reference_pin"} {
        error "$command: a reference pin in the black box ([lindex $args [expr {$index + 1}]])"
      } elseif {$word eq "-clock"} {
        set clock [get_name [get_clocks [lindex $args [incr index]]]]
        lappend words -clock $clock
      } elseif {[string match -* $word]} {
        lappend words $word
      } elseif {$delay eq "" && [string is double -strict $word]} {
        set delay $word
        lappend words @delay
      } else {
        lappend words $word
      }
    }
    if {$clock ne "" && $delay ne ""} {
      set source [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]
      if {![dict exists $::insertion $source]} {
        error "$command: the view gives no insertion for $clock at $source"
      }
      set delay [expr {$delay + $sign * [dict get $::insertion $source]}]
      incr ::check(shifted)
    }
    uplevel 1 [list handoff_$command {*}[lmap word $words {expr {$word eq "@delay" ? $delay : $word}}]]
  }
  rename set_input_delay handoff_set_input_delay
  rename set_output_delay handoff_set_output_delay
  proc set_input_delay {args} { uplevel 1 [list shift_budget set_input_delay 1 {*}$args] }
  proc set_output_delay {args} { uplevel 1 [list shift_budget set_output_delay -1 {*}$args] }

  # Read the top's functional constraints on the propagated clocks
  set ::clock_tree_built 1
  set status [catch {read_sdc $sdc} message]
  rename set_input_delay {}
  rename set_output_delay {}
  rename handoff_set_input_delay set_input_delay
  rename handoff_set_output_delay set_output_delay
  result sdc [expr {!$status && $check(shifted) > 0 && ![array exists ::clock_arrival::chosen]}] \
    [expr {$status ? $message : "$sdc, $check(shifted) budgets shifted by their clock's insertion"}]
  set_propagated_clock [all_clocks]
  if {$failures} {
    finish
  }

  # Report the worst port arcs
  set report $check(out)/blackbox_$check(corner).rpt
  set handle [open $report w]
  set inputs [all_inputs -no_clocks]
  foreach {label selection} [list "port to register" [list -from $inputs] "register to port" [list -to [all_outputs]]] {
    foreach side {max min} {
      set text [report_text { report_checks {*}$selection -path_delay $side -group_path_count 3 -format end -digits 3 }]
      puts $handle "# $label, [dict get {max setup min hold} $side]\n$text"
      set slack [worst {*}$selection -path_delay $side]
      set found [expr {$slack ne "" && [regexp -nocase {slack} $text]}]
      set value none
      if {$found} {
        set value [format %.3f $slack]
      }
      result report $found "$label [dict get {max setup min hold} $side] worst slack $value ns"
    }
  }
  close $handle

  # Choose the arcs to compare: the worst bit of each port group, the
  # groups with the least slack first. Bounds set with set_max_delay
  # -ignore_clock_latency are left out, since the view holds the clock
  # latency in its arcs.
  set bounded {}
  set handle [open $sdc]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^set_max_delay .*-ignore_clock_latency -from \[get_ports \{([^\}]*)\}\]} $line -> names]} {
      lappend bounded {*}$names
    }
  }
  close $handle
  set handle [open $check(arcs) w]
  set paths [open $check(out)/blackbox_arcs_$check(corner).rpt w]
  foreach {direction ports option} [list in $inputs -from out [all_outputs] -to] {
    set groups [dict create]
    foreach port $ports {
      set name [get_full_name $port]
      if {$name in $bounded} {
        continue
      }
      set slack [worst $option $port -path_delay $check(side)]
      if {$slack eq ""} {
        continue
      }
      regsub {\[\d+\]$} $name {} group
      if {![dict exists $groups $group] || $slack < [lindex [dict get $groups $group] 1]} {
        dict set groups $group [list $name $slack]
      }
    }
    set chosen [lrange [lsort -real -index 1 [dict values $groups]] 0 [expr {$check(count) - 1}]]
    foreach arc $chosen {
      puts $handle "$direction [lindex $arc 0] $check(side) [lindex $arc 1]"
      set object [get_ports [lindex $arc 0]]
      puts $paths "# $direction [lindex $arc 0], $check(name)"
      puts $paths [report_text { report_checks $option $object -path_delay $check(side) -format full_clock_expanded -digits 3 }]
    }
    result arcs [expr {[llength $chosen] >= 5}] \
      "[llength $chosen] [dict get {in input out output} $direction] arcs chosen from [dict size $groups] port groups with $check(name) paths"
  }
  foreach {pin value} $insertion {
    puts $handle "insertion $pin $value"
  }
  close $handle
  close $paths
  finish
}

if {$check(part) eq "flat"} {
  # Take the arcs the black box chose
  if {![file isfile $check(arcs)]} {
    result arcs 0 "no $check(arcs) from the black-box session"
    finish
  }
  set handle [open $check(arcs)]
  set arcs {}
  set insertion [dict create]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^(in|out) (\S+) (max|min) (\S+)$} $line -> direction port side slack]} {
      lappend arcs [list $direction $port $side $slack]
    } elseif {[regexp {^insertion (\S+) (\S+)$} $line -> pin value]} {
      dict set insertion $pin $value
    } elseif {$line ne ""} {
      result arcs 0 "unparsed line '$line' in $check(arcs)"
    }
  }
  close $handle
  result arcs [expr {[llength $arcs] >= 10}] "[llength $arcs] arcs from $check(arcs)"
  if {$failures} {
    finish
  }

  # Load the flat block as the flat timing does, up to its judgement
  set ::env(FLAT_MODE) func
  set ::env(FLAT_CORNER) $check(corner)
  set ::env(FLAT_OUT) $check(out)/flat_$check(corner)
  set flat $check(root)/scripts/flat_timing.tcl
  set handle [open $flat]
  set text [read $handle]
  close $handle
  set end [string first "\n# Judge setup and hold over the whole block" $text]
  if {$end < 0} {
    result flat_loading 0 "$flat has no step 'Judge setup and hold over the whole block' to stop at"
    finish
  }
  uplevel #0 [string range $text 0 $end]
  if {$failures} {
    finish
  }

  # Take the reference arrivals that the flat budgets count from, at the
  # register nearest each clock's mean arrival: the late one for setup and
  # the early one for hold
  set reference [dict create]
  sta::worst_slack_cmd max
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    set clock [string range $key 0 [expr {[string first , $key] - 1}]]
    set pin $::clock_arrival::chosen($key)
    set vertex [lindex [$pin vertices] 0]
    foreach side {min max} {
      dict for {found time} [::clock_arrival::edges $vertex rise $side] {
        if {[lindex $found 0] eq $clock && [lindex $found 2] eq "rise"} {
          dict set reference $clock $side [sta::time_sta_ui $time]
        }
      }
    }
    if {![dict exists $reference $clock max] || ![dict exists $reference $clock min]} {
      result reference 0 "no arrival of $clock at [get_full_name $pin]"
      continue
    }
    set source [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]
    set taken none
    if {[dict exists $insertion $source]} {
      set taken [format "%.3f ns" [dict get $insertion $source]]
    }
    puts [format "Insertion: %s %.3f ns early and %.3f ns late flat at %s, black box %s" $clock \
      [dict get $reference $clock min] [dict get $reference $clock max] [get_full_name $pin] $taken]
  }

  # Time the same arcs flat and compare. The reference column is the part
  # of the difference that comes from the two budget references, the rest
  # is the view's own.
  set rows {}
  set flagged 0
  set report $check(out)/flat_arcs_$check(corner).rpt
  set handle [open $report w]
  foreach arc $arcs {
    lassign $arc direction port side blackbox
    set option [expr {$direction eq "in" ? "-from" : "-to"}]
    set object [get_ports -quiet $port]
    set label [expr {$direction eq "in" ? "$port -> register" : "register -> $port"}]
    set ends [expr {[llength $object] == 1 ? [find_timing_paths $option $object -path_delay $side \
      -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] : {}}]
    if {![llength $ends]} {
      result flat_arc 0 "no [dict get {max setup min hold} $side] path $label in the flat block"
      continue
    }
    set end [lindex $ends 0]
    set slack [get_property $end slack]
    set clock [get_property $end [expr {$direction eq "in" ? "startpoint_clock" : "endpoint_clock"}]]
    set source [get_full_name [lindex [get_property $clock sources] 0]]
    set offset -
    set rest -
    if {[dict exists $reference [get_name $clock]] && [dict exists $insertion $source]} {
      set arrival [dict get $reference [get_name $clock] $side]
      set sign [expr {($direction eq "in") == ($side eq "max") ? 1 : -1}]
      set offset [format %+.3f [expr {$sign * ($arrival - [dict get $insertion $source])}]]
    }
    set difference [expr {$blackbox - $slack}]
    if {$offset ne "-"} {
      set rest [format %+.3f [expr {$difference - $offset}]]
    }
    puts $handle "# $label, [dict get {max setup min hold} $side]"
    puts $handle [report_text { report_checks $option $object -path_delay $side -format full_clock_expanded -digits 3 }]
    set flag [expr {abs($difference) > $check(limit) ? "FLAG" : ""}]
    if {$flag ne ""} {
      incr flagged
    }
    lappend rows [format "%-5s %-5s %-32s %9.3f %9.3f %+10.3f %9s %9s  %s" $check(corner) [dict get {max setup min hold} $side] \
      $label $blackbox $slack $difference $offset $rest $flag]
  }
  close $handle
  set table [format "%-5s %-5s %-32s %9s %9s %10s %9s %9s" corner check arc "black box" flat difference reference rest]
  append table "\n" [join $rows "\n"]
  puts $table
  set handle [open $check(out)/table_$check(corner).txt w]
  puts $handle [join $rows "\n"]
  close $handle
  result compare [expr {[llength $rows] == [llength $arcs] && [dict size $reference] > 0}] \
    [format "%d arcs compared, %d differ by more than %.0f ps, paths in %s" [llength $rows] $flagged [expr {$check(limit) * 1000}] $report]
  finish
}

result part 0 "CHECK_PART is '$check(part)', not blackbox or flat"
finish
