# Hand-off view check

# Read the settings. They live in one array, since the flat loading below
# sets plain globals of its own (root, mode, corner, out, views).
array set check {}
set check(root) [file dirname [file dirname [file normalize [info script]]]]
set check(part) $::env(CHECK_PART)
set check(case) $::env(CHECK_CASE)
set check(out) $::env(CHECK_OUT)
set check(handoff) $::env(CHECK_HANDOFF)
set check(limit) [expr {[info exists ::env(CHECK_LIMIT)] ? $::env(CHECK_LIMIT) : 0.050}]
set check(count) [expr {[info exists ::env(CHECK_ARCS)] ? $::env(CHECK_ARCS) : 6}]
set failures 0
fconfigure stdout -buffering line
file mkdir $check(out)
if {$check(part) in {blackbox flat}} {
  set check(corner) $check(case)
  set check(views) $check(handoff)/tfe_top
  set check(side) [dict get {slow max fast min} $check(corner)]
  set check(name) [dict get {max setup min hold} $check(side)]
  set check(arcs) $check(out)/arcs_$check(corner).txt
  puts "Hand-off check: tfe_top, $check(part) at the $check(corner) corner, views $check(views)"
}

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
    puts "FAIL handoff check $::check(part) $::check(case): $::failures checks failed"
    exit 1
  }
  puts "PASS handoff check $::check(part) $::check(case)"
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
  # A Liberty given alone stands for both views
  if {[info exists ::env(CHECK_LIBERTY)]} {
    set liberty $::env(CHECK_LIBERTY)
    set early [expr {[info exists ::env(CHECK_LIBERTY_EARLY)] ? $::env(CHECK_LIBERTY_EARLY) : $liberty}]
  } else {
    set liberty $check(views)/tfe_top_$check(corner)_late.lib
    set early $check(views)/tfe_top_$check(corner)_early.lib
  }
  set sdc $check(views)/tfe_top.func.sdc
  set inputs [list $tech $cells $lef $liberty]
  if {$early ne $liberty} {
    lappend inputs $early
  }
  foreach file [lappend inputs $sdc] {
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
  lassign [nominal $cells] cells_library cells_voltage cells_temperature
  foreach file [lsort -unique [list $liberty $early]] {
    lassign [nominal $file] name voltage temperature
    set same [expr {[string is double -strict $voltage] && [string is double -strict $temperature]
      && $voltage == $cells_voltage && $temperature == $cells_temperature}]
    result liberty_corner $same "library $name at $voltage V and $temperature C, the $check(corner) cells are at $cells_voltage V and $cells_temperature C"
  }
  set library [lindex [nominal $liberty] 0]
  set early_library [lindex [nominal $early] 0]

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

  # Read the late view for the longest paths and the early view for the
  # shortest, and match their pins to the abstract
  read_liberty $cells
  if {$early eq $liberty} {
    read_liberty $liberty
  } else {
    read_liberty -max $liberty
    read_liberty -min $early
  }
  set cell [get_lib_cells -quiet $library/tfe_top]
  set early_cell [get_lib_cells -quiet $early_library/tfe_top]
  if {[llength $cell] != 1 || [llength $early_cell] != 1} {
    result liberty 0 "$liberty and $early have no cell tfe_top in libraries $library and $early_library"
    finish
  }
  set early_pins [lsort [lmap port [get_lib_pins -of_objects $early_cell] {get_name $port}]]
  set late_pins [lsort [lmap port [get_lib_pins -of_objects $cell] {get_name $port}]]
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
  result view_pins [expr {![llength $mismatched] && [dict size $liberty_pins] > 0 && $early_pins eq $late_pins}] \
    "[dict size $liberty_pins] Liberty pins against [dict size $lef_pins] LEF pins, supplies included, [llength $mismatched] differ[expr {[llength $mismatched] ? ", first [lrange $mismatched 0 2]" : ""}], early view [expr {$early_pins eq $late_pins ? "alike" : "with other pins"}]"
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
  # count from a register near the clock's mean arrival, which the view
  # holds inside its arcs, so an input arrives later and an output is due
  # earlier by that insertion. The register is not in the black box, so its
  # reference pin is dropped.
  set check(shifted) 0
  set check(references) 0
  proc shift_budget {command sign args} {
    set clock ""
    set delay ""
    set words {}
    for {set index 0} {$index < [llength $args]} {incr index} {
      set word [lindex $args $index]
      if {$word eq "-reference_pin"} {
        incr index
        incr ::check(references)
      } elseif {$word eq "-clock"} {
        set clock [get_name [sta::get_clock_error -clock [lindex $args [incr index]]]]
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
  set status [catch {read_sdc $sdc} message]
  rename set_input_delay {}
  rename set_output_delay {}
  rename handoff_set_input_delay set_input_delay
  rename handoff_set_output_delay set_output_delay
  result sdc [expr {!$status && $check(shifted) > 0 && ![namespace exists ::clock_arrival]}] \
    [expr {$status ? $message : "$sdc, $check(shifted) budgets shifted by their clock's insertion, $check(references) reference pins dropped"}]
  set_propagated_clock [all_clocks]
  if {$failures} {
    finish
  }

  # Keep the derates of the constraints off the view's arcs, which carry
  # them, as the integration notes (Timing views) tell the integrator
  set_timing_derate -early -cell_delay 1.0 [get_cells u_top]
  set_timing_derate -late -cell_delay 1.0 [get_cells u_top]
  puts "Constraints: derates of 1.0 on the cell arcs of u_top, late view [file tail $liberty] for the longest paths, early view [file tail $early] for the shortest"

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
  set text [string map [list "\\\n" " "] [read $handle]]
  close $handle
  foreach line [split $text "\n"] {
    if {[regexp {^set_max_delay .*-ignore_clock_latency.* -from (.*)$} $line -> from]} {
      regsub { -to .*$} $from {} from
      foreach {match names} [regexp -all -inline {get_ports \{([^\}]*)\}} $from] {
        lappend bounded {*}$names
      }
    }
  }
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
  # is the view's own, which must not be positive: the black box must be
  # nowhere more optimistic than flat.
  set rows {}
  set flagged 0
  set optimistic 0
  set closest {}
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
    set check_name [dict get {max setup min hold} $side]
    set verdict ""
    if {$offset eq "-"} {
      result optimism 0 "$check(corner) $check_name $label: no budget reference, so the view's own part can't be judged"
    } else {
      set own [expr {$difference - $offset}]
      set rest [format %+.3f $own]
      if {![llength $closest] || $own > [lindex $closest 0]} {
        set closest [list $own "$check_name $label"]
      }
      if {$rest > 0} {
        set verdict OPTIMISTIC
        incr optimistic
        result optimism 0 [format "%s %s %s: black box %.3f ns against flat %.3f ns, %.3f ns more optimistic than flat after the budget reference (%s ns)" \
          $check(corner) $check_name $label $blackbox $slack $own $offset]
      }
    }
    puts $handle "# $label, $check_name"
    puts $handle [report_text { report_checks $option $object -path_delay $side -format full_clock_expanded -digits 3 }]
    set flag [string trim "$verdict [expr {abs($difference) > $check(limit) ? "FLAG" : ""}]"]
    if {[string match *FLAG $flag]} {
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
  if {[llength $closest] && !$optimistic} {
    result optimism 1 [format "%d arcs, none more optimistic than flat after the budget reference, the closest %s at %+.3f ns" \
      [llength $rows] [lindex $closest 1] [lindex $closest 0]]
  }
  finish
}

# Read the rectangles of a LEF section into a dict of layer to boxes in dbu
proc lef_boxes {text dbu} {
  set boxes [dict create]
  set layer ""
  set count 0
  foreach token [regexp -all -inline {\m(?:LAYER\s+\S+|RECT(?:\s+-?[0-9.]+){4}|POLYGON|PATH|VIA)\M} $text] {
    lassign $token word xl yl xh yh
    if {$word eq "LAYER"} {
      set layer $xl
    } elseif {$word eq "RECT"} {
      dict lappend boxes $layer [list [expr {round($xl * $dbu)}] [expr {round($yl * $dbu)}] \
        [expr {round($xh * $dbu)}] [expr {round($yh * $dbu)}]]
      incr count
    } else {
      error "a $word statement, where only rectangles are read"
    }
  }
  if {$count != [regexp -all {\mRECT\M} $text]} {
    error "[expr {[regexp -all {\mRECT\M} $text] - $count}] rectangles that could not be read"
  }
  return $boxes
}

# Read the pin and obstruction sections of a LEF macro as text
proc lef_sections {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  set pins [string first "\n  PIN " $text]
  set obs [string first "\n  OBS\n" $text]
  set end [string first "\n  END\n" $text $obs]
  if {$pins < 0 || $obs < $pins || $end < 0} {
    error "$file has no PIN and OBS sections in the order write_abstract_lef gives them"
  }
  return [list [string range $text $pins $obs] [string range $text $obs $end]]
}

# Index boxes by the rows of the given height that they reach
proc index_boxes {boxes step} {
  set index [dict create]
  set number 0
  foreach box $boxes {
    for {set row [expr {[lindex $box 1] / $step}]} {$row * $step < [lindex $box 3]} {incr row} {
      dict lappend index $row $number
    }
    incr number
  }
  return $index
}

# Give the area of a box that indexed boxes cover, the one numbered skip
# left out. The indexed boxes must not overlap each other.
proc covered_area {box boxes index step {skip -1}} {
  lassign $box xl yl xh yh
  set candidates {}
  set rows 0
  for {set row [expr {$yl / $step}]} {$row * $step < $yh} {incr row} {
    if {[dict exists $index $row]} {
      lappend candidates {*}[dict get $index $row]
    }
    incr rows
  }
  if {$rows > 1} {
    set candidates [lsort -unique -integer $candidates]
  }
  set area 0.0
  foreach number $candidates {
    if {$number == $skip} {
      continue
    }
    lassign [lindex $boxes $number] other_xl other_yl other_xh other_yh
    set dx [expr {min($xh, $other_xh) - max($xl, $other_xl)}]
    set dy [expr {min($yh, $other_yh) - max($yl, $other_yl)}]
    if {$dx > 0 && $dy > 0} {
      set area [expr {$area + double($dx) * $dy}]
    }
  }
  return $area
}

# Clip a box to an area, or give nothing where they don't overlap
proc clip {box area} {
  lassign $box xl yl xh yh
  lassign $area area_xl area_yl area_xh area_yh
  set clipped [list [expr {max($xl, $area_xl)}] [expr {max($yl, $area_yl)}] [expr {min($xh, $area_xh)}] [expr {min($yh, $area_yh)}]]
  if {[lindex $clipped 0] >= [lindex $clipped 2] || [lindex $clipped 1] >= [lindex $clipped 3]} {
    return {}
  }
  return $clipped
}

proc box_area {box} {
  return [expr {double([lindex $box 2] - [lindex $box 0]) * ([lindex $box 3] - [lindex $box 1])}]
}

if {$check(part) eq "abstract"} {
  # Check the inputs
  set level $check(case)
  set results $::env(CHECK_FLOW_BUILD)/$level/results/ihp-sg13g2/$level/base
  set lef [expr {[info exists ::env(CHECK_LEF)] ? $::env(CHECK_LEF) : "$check(handoff)/$level/$level.lef"}]
  set step 10000
  puts "Hand-off check: abstract of $level, $lef against $results/6_final.odb"
  foreach file [list $results/6_final.odb $lef $check(root)/flow/generated/rules.tcl $check(root)/flow/$level/settings.tcl] {
    result input [expr {[file isfile $file] && [file size $file] > 0}] $file
  }
  if {$failures} {
    finish
  }
  source $check(root)/flow/generated/rules.tcl
  source $check(root)/flow/$level/settings.tcl
  read_db $results/6_final.odb
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]

  # Compare the pins with those that write_abstract_lef gives, antenna
  # areas aside
  set raw $check(out)/abstract_raw_$level.lef
  write_abstract_lef -bloat_occupied_layers $raw
  if {[catch {lassign [lef_sections $raw] raw_pins raw_obs; lassign [lef_sections $lef] lef_pins lef_obs} message]} {
    result lef_sections 0 $message
    finish
  }
  set antenna [regexp -all -line {^\s*ANTENNA} $lef_pins]
  regsub -all -line {^\s*ANTENNA[^\n]*\n} $lef_pins {} lef_bare
  result lef_pins [expr {$lef_bare eq $raw_pins}] \
    "[regexp -all {\n  PIN } $lef_pins] pins [expr {$lef_bare eq $raw_pins ? "as" : "differ from"}] write_abstract_lef of the routed database, with $antenna antenna lines"
  set occupied [dict keys [lef_boxes $raw_obs $dbu]]

  # Find the reserved tracks and the keep-out as the flow sets them
  set pitch [expr {round($rule(reserved_pitch) * $dbu)}]
  set origin [expr {round($rule(metal5_offset) * $dbu)}]
  set half_corridor [expr {round($rule(metal5_width) * $dbu / 2) + round($rule(metal5_spacing) * $dbu)}]
  set tracks {}
  set corridors {}
  for {set y $origin} {$y < [$die yMax]} {incr y $pitch} {
    lappend tracks $y
    lappend corridors [clip [list [$die xMin] [expr {$y - $half_corridor}] [$die xMax] [expr {$y + $half_corridor}]] $die_box]
  }
  set keepout {}
  if {[info exists floorplan(keepout_width)]} {
    set keepout [list [expr {round(double([$die dx]) / $dbu * (1 - $floorplan(keepout_width)) * $dbu)}] [$die yMin] \
      [$die xMax] [expr {round(double([$die dy]) / $dbu * $floorplan(keepout_height) * $dbu)}]]
  }

  # Take the slices' shapes from their hand-off abstracts, since the routed
  # database holds the views they were placed with
  set hardened {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set view $check(handoff)/[$master getName]/[$master getName].lef
    if {![$master isBlock] || ![file isfile $view]} {
      continue
    }
    if {[$inst getOrient] ne "R0"} {
      result slices 0 "[$inst getName] is placed [$inst getOrient], and only R0 is handled"
      finish
    }
    lappend hardened [list [$inst getName] [[$inst getBBox] xMin] [[$inst getBBox] yMin] $view]
  }

  # Write the block's own shapes without bloat, the routing blockages and
  # the slices taken out of this session's copy
  foreach obstruction [$block getObstructions] {
    odb::dbObstruction_destroy $obstruction
  }
  foreach entry $hardened {
    odb::dbInst_destroy [$block findInst [lindex $entry 0]]
  }
  set detailed $check(out)/abstract_shapes_$level.lef
  write_abstract_lef -bloat_factor 0 $detailed
  if {[catch {
    lassign [lef_sections $detailed] detailed_pins detailed_obs
    set shapes [lef_boxes $detailed_obs $dbu]
    dict for {layer boxes} [lef_boxes $detailed_pins $dbu] {
      dict lappend shapes $layer {*}$boxes
    }
    foreach entry $hardened {
      lassign $entry inst x y view
      foreach section [lef_sections $view] {
        dict for {layer boxes} [lef_boxes $section $dbu] {
          foreach box $boxes {
            lassign $box xl yl xh yh
            dict lappend shapes $layer [list [expr {$xl + $x}] [expr {$yl + $y}] [expr {$xh + $x}] [expr {$yh + $y}]]
          }
        }
      }
    }
  } message]} {
    result shapes 0 $message
    finish
  }
  file delete $detailed
  result shapes [expr {[dict size $shapes] > 0}] [format "%d shapes of the routed database on %s%s" \
    [tcl::mathop::+ 0 {*}[lmap layer [dict keys $shapes] {llength [dict get $shapes $layer]}]] [join [dict keys $shapes] {, }] \
    [expr {[llength $hardened] ? ", the [llength $hardened] slices by their hand-off abstracts" : ""}]]

  # Gather the via cuts in the keep-out, which the detailed abstract leaves out
  set cuts [dict create]
  proc keepout_cuts {via x y} {
    foreach box [$via getBoxes] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getType] eq "CUT"} {
        set cut [clip [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]] $::keepout]
        if {[llength $cut]} {
          dict lappend ::cuts [$layer getName] $cut
        }
      }
    }
  }
  if {[llength $keepout]} {
    foreach net [$block getNets] {
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if {[$box isVia]} {
            keepout_cuts [expr {[$box getBlockVia] ne "NULL" ? [$box getBlockVia] : [$box getTechVia]}] {*}[$box getViaXY]
          }
        }
      }
      if {[$net getWire] eq "NULL"} {
        continue
      }
      set decoder [odb::dbWireDecoder]
      $decoder begin [$net getWire]
      set point {}
      while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        if {$op == $::odb::dbWireDecoder_POINT || $op == $::odb::dbWireDecoder_POINT_EXT} {
          set point [lrange [expr {$op == $::odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
        } elseif {$op == $::odb::dbWireDecoder_TECH_VIA} {
          keepout_cuts [$decoder getTechVia] {*}$point
        } elseif {$op == $::odb::dbWireDecoder_VIA} {
          keepout_cuts [$decoder getVia] {*}$point
        }
      }
      $decoder -delete
    }
  }

  # Read the hand-off abstract back
  if {[catch {read_lef $lef} message]} {
    result lef_read 0 "$lef: $message"
    finish
  }
  set master [[ord::get_db] findMaster $level]
  if {$master eq "NULL"} {
    result lef_read 0 "$lef has no macro $level"
    finish
  }
  set obstructions [dict create]
  foreach box [$master getObstructions] {
    if {[$box getTechLayer] ne "NULL"} {
      dict lappend obstructions [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set pin_boxes [dict create]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne "NULL"} {
          dict lappend pin_boxes [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  result lef_read [expr {[dict size $obstructions] > 0}] [format "%s of %.2f x %.2f um, obstructions on %s" $level \
    [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}] [join [dict keys $obstructions] {, }]]

  # Index each layer's obstructions, which must not overlap for their areas
  # to add up
  set indexes [dict create]
  set overlapping {}
  dict for {layer boxes} $obstructions {
    set index [index_boxes $boxes $step]
    dict set indexes $layer $index
    set number 0
    foreach box $boxes {
      if {[covered_area $box $boxes $index $step $number] > 0} {
        lappend overlapping "$layer [join $box { }]"
      }
      incr number
    }
  }
  result obstruction_overlap [expr {![llength $overlapping]}] \
    "[llength $overlapping] obstruction rectangles overlap others[expr {[llength $overlapping] ? ", first [lrange $overlapping 0 2]" : ""}]"
  if {$failures} {
    finish
  }

  # Check that each corridor is free of obstructions and pins in the LEF
  # and of shapes in the routed database
  set blocked {}
  set entered {}
  set metal5 [expr {[dict exists $obstructions Metal5] ? [dict get $obstructions Metal5] : {}}]
  set metal5_index [expr {[dict exists $indexes Metal5] ? [dict get $indexes Metal5] : {}}]
  set metal5_pins [expr {[dict exists $pin_boxes Metal5] ? [dict get $pin_boxes Metal5] : {}}]
  set metal5_shapes [expr {[dict exists $shapes Metal5] ? [dict get $shapes Metal5] : {}}]
  foreach corridor $corridors track $tracks {
    set label [format %.2f [expr {double($track) / $dbu}]]
    set pins_inside 0
    foreach box $metal5_pins {
      if {[llength [clip $box $corridor]]} {
        incr pins_inside
      }
    }
    if {[covered_area $corridor $metal5 $metal5_index $step] > 0 || $pins_inside} {
      lappend blocked $label
    }
  }
  foreach box $metal5_shapes {
    lassign $box xl yl xh yh
    set below [expr {$origin + int(floor(double($yl - $origin) / $pitch)) * $pitch}]
    foreach track [list $below [expr {$below + $pitch}]] {
      if {$track >= $origin && $track < [$die yMax] && $yl < $track + $half_corridor && $yh > $track - $half_corridor} {
        lappend entered [format "%.2f" [expr {double($track) / $dbu}]]
      }
    }
  }
  result corridors [expr {![llength $blocked]}] [format "%d corridors of %.2f um on the reserved Metal5 tracks, %d obstructed or holding a pin in the abstract%s" \
    [llength $corridors] [expr {2.0 * $half_corridor / $dbu}] [llength $blocked] \
    [expr {[llength $blocked] ? " (tracks at [lrange $blocked 0 4] um ...)" : ""}]]
  result corridor_shapes [expr {![llength $entered]}] [format "%d Metal5 shapes of the routed database, %d inside a corridor%s" \
    [llength $metal5_shapes] [llength $entered] [expr {[llength $entered] ? " (tracks at [lrange [lsort -unique $entered] 0 4] um)" : ""}]]

  # Check that every shape is obstructed, the keep-out's cuts included
  dict for {layer boxes} [dict merge $shapes $cuts] {
    set obstruction [expr {[dict exists $obstructions $layer] ? [dict get $obstructions $layer] : {}}]
    set index [expr {[dict exists $indexes $layer] ? [dict get $indexes $layer] : {}}]
    set area 0.0
    set uncovered 0.0
    set open 0
    foreach box $boxes {
      set missing [expr {[box_area $box] - [covered_area $box $obstruction $index $step]}]
      set area [expr {$area + [box_area $box]}]
      if {$missing > 0} {
        set uncovered [expr {$uncovered + $missing}]
        incr open
      }
    }
    result coverage [expr {$open == 0}] [format "%s, %d shapes of %.1f um2, %d not wholly obstructed (%.3f um2 open)" \
      $layer [llength $boxes] [expr {$area / $dbu / $dbu}] $open [expr {$uncovered / $dbu / $dbu}]]
  }

  # Check that the obstructions fill the outline outside the corridors and
  # the keep-out
  set outside_keepout [expr {[box_area $die_box] - ([llength $keepout] ? [box_area $keepout] : 0)}]
  set corridor_area 0.0
  foreach corridor $corridors {
    set corridor_area [expr {$corridor_area + [box_area $corridor]}]
    if {[llength $keepout] && [llength [clip $corridor $keepout]]} {
      set corridor_area [expr {$corridor_area - [box_area [clip $corridor $keepout]]}]
    }
  }
  foreach layer $occupied {
    set obstruction [expr {[dict exists $obstructions $layer] ? [dict get $obstructions $layer] : {}}]
    set area 0.0
    foreach box $obstruction {
      set area [expr {$area + [box_area $box]}]
      if {[llength $keepout] && [llength [clip $box $keepout]]} {
        set area [expr {$area - [box_area [clip $box $keepout]]}]
      }
    }
    set expected [expr {$outside_keepout - ($layer eq "Metal5" ? $corridor_area : 0)}]
    result obstruction [expr {abs($area - $expected) < 1}] [format "%s obstructs %.1f um2 outside the keep-out, %.1f um2 expected%s" \
      $layer [expr {$area / $dbu / $dbu}] [expr {$expected / $dbu / $dbu}] [expr {$layer eq "Metal5" ? " outside the corridors" : ""}]]
  }

  # Check that the keep-out is obstructed only where the block has shapes
  if {[llength $keepout]} {
    set open {}
    foreach layer [$tech getLayers] {
      set name [$layer getName]
      if {[$layer getType] ni {ROUTING CUT}} {
        continue
      }
      set inside {}
      foreach box [expr {[dict exists $shapes $name] ? [dict get $shapes $name] : {}}] {
        set clipped [clip $box $keepout]
        if {[llength $clipped]} {
          lappend inside $clipped
        }
      }
      lappend inside {*}[expr {[dict exists $cuts $name] ? [dict get $cuts $name] : {}}]
      set inside [lsort -unique $inside]
      set inside_index [index_boxes $inside $step]
      set shape_area 0.0
      set overlap 0
      set number 0
      foreach box $inside {
        set shape_area [expr {$shape_area + [box_area $box]}]
        if {[covered_area $box $inside $inside_index $step $number] > 0} {
          incr overlap
        }
        incr number
      }
      set obstructed 0.0
      set beyond 0.0
      foreach box [expr {[dict exists $obstructions $name] ? [dict get $obstructions $name] : {}}] {
        set clipped [clip $box $keepout]
        if {[llength $clipped]} {
          set obstructed [expr {$obstructed + [box_area $clipped]}]
          set beyond [expr {$beyond + [box_area $clipped] - [covered_area $clipped $inside $inside_index $step]}]
        }
      }
      if {$obstructed == 0 && ![llength $inside]} {
        lappend open $name
        continue
      }
      result keepout [expr {$overlap == 0 && $beyond == 0}] [format "%s obstructed over %.1f um2 of the keep-out, the block's shapes there %.1f um2 (rectangles: %d), %.3f um2 obstructed beyond them%s" \
        $name [expr {$obstructed / $dbu / $dbu}] [expr {$shape_area / $dbu / $dbu}] [llength $inside] [expr {$beyond / $dbu / $dbu}] \
        [expr {$overlap ? ", $overlap shapes overlapping, so their area can't be judged" : ""}]]
    }
    result keepout_open [expr {[llength $open] > 0}] [format "keep-out (%.2f, %.2f) to (%.2f, %.2f) open on %s" \
      {*}[lmap value $keepout {expr {double($value) / $dbu}}] [join $open {, }]]
  }
  finish
}

if {$check(part) in {sdc_project sdc_handoff}} {
  # Check the inputs: the routed database, the hand-off parasitics and the
  # cell views of the corner
  lassign [split $check(case) .] level mode corner
  set results $::env(CHECK_FLOW_BUILD)/$level/results/ihp-sg13g2/$level/base
  set views $check(handoff)/$level
  set spef $views/${level}_$corner.spef
  set record [expr {[info exists ::env(CHECK_RECORD)] ? $::env(CHECK_RECORD) : "$check(out)/sdc_project_$check(case).txt"}]
  if {$check(part) eq "sdc_project"} {
    set sdc $check(root)/constraints/$level.$mode.sdc
  } else {
    set sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "$views/$level.$mode.sdc"}]
  }
  puts "Hand-off check: $level, $mode mode at the $corner corner, $sdc on $results/6_final.odb"
  set cells_view [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
  set sram_view [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
  foreach file [list $results/6_final.odb $spef $sdc] {
    result input [expr {[file isfile $file] && [file size $file] > 0}] $file
  }
  if {$failures} {
    finish
  }
  read_db $results/6_final.odb
  set liberty [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cells_view.lib]
  set block_views {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set name [$master getName]
      if {![$master isBlock]} {
        continue
      } elseif {[string match RM_IHPSG13_* $name]} {
        lappend liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${name}_$sram_view.lib
      } else {
        lappend block_views $check(handoff)/$name/${name}_${corner}_early.lib $check(handoff)/$name/${name}_${corner}_late.lib
      }
    }
  }
  foreach file [concat $liberty $block_views] {
    result input [expr {[file isfile $file] && [file size $file] > 0}] $file
  }
  if {$failures} {
    finish
  }
  foreach file $liberty {
    read_liberty $file
  }
  foreach {early late} $block_views {
    read_liberty -min $early
    read_liberty -max $late
  }
  read_spef $spef

  # Read a hand-off SDC, which must stand alone, in this fresh session
  if {$check(part) eq "sdc_handoff"} {
    set handle [open $sdc]
    set text [read $handle]
    close $handle
    set first [lindex [split $text "\n"] 0]
    set header_corner ""
    result sdc_header [regexp {^# Generated .* from constraints/\S+\.sdc on \S+6_final\.odb, (\w+) corner} $first -> header_corner] $first
    set helpers [regexp -all -line -inline {^.*(?:\msource\M|clock_arrival|/opt/signoff).*$} $text]
  } else {
    set ::clock_tree_built 1
  }
  set status [catch {read_sdc $sdc} message]
  result sdc_read [expr {!$status}] [expr {$status ? $message : "read [file tail $sdc]"}]
  if {$failures && $status} {
    finish
  }
  if {$check(part) eq "sdc_handoff"} {
    set loaded [expr {[namespace exists ::clock_arrival] || [info procs ::at_mean_arrival] ne ""}]
    result sdc_standalone [expr {![llength $helpers] && !$loaded}] \
      [format "%d lines name a helper or the sign-off tool%s, helper %s" [llength $helpers] \
        [expr {[llength $helpers] ? " ([string trim [lindex $helpers 0]])" : ""}] [expr {$loaded ? "loaded" : "not loaded"}]]
  }

  # Time the block as the routed timing does
  set_propagated_clock [all_clocks]
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1
  read_spef $spef
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set written $check(out)/[string map {sdc_ ""} $check(part)]_$check(case).sdc
  write_sdc -digits 4 -no_timestamp $written
  puts [format "Constraints: %s %s %s, setup WNS %.4f ns, hold WNS %.4f ns with %s" $level $mode $corner $setup $hold [file tail $sdc]]

  # Keep the project's figures for the hand-off session
  if {$check(part) eq "sdc_project"} {
    set handle [open $record w]
    puts $handle "setup $setup"
    puts $handle "hold $hold"
    puts $handle "written $written"
    close $handle
    result sdc_timing [expr {abs($setup) < 1e6 && abs($hold) < 1e6}] "figures kept in $record"
    finish
  }

  # Compare with the project's SDC in its own session: the worst slacks and
  # the constraints as write_sdc gives them. At a corner other than the one
  # the hand-off SDC was written at, the project's SDC may pick other
  # reference registers, so the difference is only reported there.
  if {![file isfile $record]} {
    result input 0 "no $record from the session on the project's SDC"
    finish
  }
  set handle [open $record]
  set project [dict create {*}[read $handle]]
  close $handle
  set constraints {}
  foreach file [list [dict get $project written] $written] {
    set handle [open $file]
    lappend constraints [regsub -all -line {^#.*\n} [read $handle] {}]
    close $handle
  }
  set same [expr {[lindex $constraints 0] eq [lindex $constraints 1]}]
  set setup_difference [expr {$setup - [dict get $project setup]}]
  set hold_difference [expr {$hold - [dict get $project hold]}]
  set detail [format "setup %.4f against %.4f ns (%+.1f ps), hold %.4f against %.4f ns (%+.1f ps), constraints %s as write_sdc gives them after the project's SDC (%d lines)" \
    $setup [dict get $project setup] [expr {$setup_difference * 1000}] $hold [dict get $project hold] [expr {$hold_difference * 1000}] \
    [expr {$same ? "the same" : "not the same"}] [llength [split [lindex $constraints 1] "\n"]]]
  if {$corner eq $header_corner} {
    result sdc_slack [expr {abs($setup_difference) <= 0.001 && abs($hold_difference) <= 0.001 && $same}] $detail
  } else {
    puts "Note: $detail, not judged at this corner"
  }
  finish
}

result part 0 "CHECK_PART is '$check(part)', not blackbox, flat, abstract, sdc_project or sdc_handoff"
finish
