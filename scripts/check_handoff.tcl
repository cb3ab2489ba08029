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
set check(tree_limit) [expr {[info exists ::env(CHECK_TREE_LIMIT)] ? $::env(CHECK_TREE_LIMIT) : 0.050}]
set check(results) [dict create]
foreach entry [expr {[info exists ::env(CHECK_RESULTS)] ? $::env(CHECK_RESULTS) : ""}] {
  lassign [split $entry =] level folder
  dict set check(results) $level $folder
}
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

# Give a level's flow results, the released ones unless CHECK_RESULTS names others
proc level_results {level} {
  if {[dict exists $::check(results) $level]} {
    return [dict get $::check(results) $level]
  }
  return $::env(CHECK_FLOW_BUILD)/$level/results/ihp-sg13g2/$level/base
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

# Give each clock's latency from its port to its earliest and latest sink,
# by clock edge and sink edge, with the clock tree paths of timing views
proc clock_latencies {} {
  set latencies [dict create]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set report [report_text { report_clock_latency -clock $name -include_internal_latency -digits 4 }]
    set edges {}
    foreach line [split $report "\n"] {
      if {[regexp {^(rise|fall) -> (rise|fall)$} [string trim $line] -> from to]} {
        set edges [list $from $to]
      } elseif {[llength $edges] && [regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency$} $line -> early late]} {
        dict set latencies $name {*}$edges [list $early $late]
        set edges {}
      }
    }
    if {![dict exists $latencies $name rise rise]} {
      result clock_tree 0 "no latency of $name from its port to its sinks in: [string trim $report]"
    }
  }
  return $latencies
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
  set sdc $check(views)/tfe_top_$check(corner).func.sdc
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

  # Check that each view's latest clock tree path lies at or after its
  # earliest, for every clock pin, sense and edge
  set disordered {}
  set paths 0
  foreach file [lsort -unique [list $liberty $early]] {
    set handle [open $file]
    set view_text [read $handle]
    close $handle
    set bounds [dict create]
    set pin ""
    set bound ""
    set sense ""
    set edge ""
    foreach line [split $view_text "\n"] {
      if {[regexp {^    (?:pin|pg_pin|bus)\("?([^")]+)"?\)} $line -> pin]} {
        set bound ""
      } elseif {[regexp {^      timing\(\)} $line]} {
        set bound ""
        set sense ""
      } elseif {[regexp {^\s*timing_sense : (\w+);} $line -> sense]} {
      } elseif {[regexp {^\s*timing_type : (min|max)_clock_tree_path;} $line -> bound]} {
      } elseif {$bound ne "" && [regexp {^\s*cell_(rise|fall)\(} $line -> edge]} {
      } elseif {$bound ne "" && $edge ne "" && [regexp {^\s*values\("([^"]*)"\)} $line -> value]} {
        if {![string is double -strict $value]} {
          result clock_tree_order 0 "[file tail $file]: $pin $sense $bound $edge clock tree path '$value' is no number"
        }
        dict set bounds $pin $sense $edge $bound $value
        set edge ""
        incr paths
      }
    }
    dict for {pin senses} $bounds {
      dict for {sense edges} $senses {
        dict for {edge found} $edges {
          if {![dict exists $found min] || ![dict exists $found max]} {
            lappend disordered "$pin $sense $edge without both paths in [file tail $file]"
          } elseif {[dict get $found max] < [dict get $found min]} {
            lappend disordered [format "%s %s %s latest %.3f ns below earliest %.3f ns in %s" $pin $sense $edge \
              [dict get $found max] [dict get $found min] [file tail $file]]
          }
        }
      }
    }
  }
  result clock_tree_order [expr {$paths > 0 && ![llength $disordered]}] \
    "$paths clock tree paths in [join [lmap file [lsort -unique [list $liberty $early]] {file tail $file}] { and }], [llength $disordered] out of order[expr {[llength $disordered] ? ": [join [lrange $disordered 0 2] {; }]" : ""}]"

  # Read the top's functional constraints of this corner as they are. They
  # count every budget from the clock edge at the block's pins and name no
  # pin inside the block.
  set handle [open $sdc]
  set sdc_text [read $handle]
  close $handle
  set references [regexp -all -- {-reference_pin} $sdc_text]
  set status [catch {read_sdc $sdc} message]
  set_propagated_clock [all_clocks]
  result sdc [expr {!$status && !$references && ![namespace exists ::clock_arrival]}] \
    [expr {$status ? $message : "$sdc read as it is, $references reference pins"}]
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
  close $paths

  # Take each clock's latency from the black box's clock pin to its earliest
  # and latest sink, as your tool sees it: the driver into the pin and the
  # view's clock tree paths
  dict for {clock edges} [clock_latencies] {
    if {![dict exists $edges rise rise]} {
      continue
    }
    lassign [dict get $edges rise rise] early late
    puts $handle "tree $clock $early $late"
    puts [format "Clock tree: %s %.3f to %.3f ns rising from the port through the black box's clock tree paths" $clock $early $late]
  }
  close $handle
  finish
}

if {$check(part) eq "flat"} {
  # Take the arcs and the clock latencies of the black-box session
  if {![file isfile $check(arcs)]} {
    result arcs 0 "no $check(arcs) from the black-box session"
    finish
  }
  set handle [open $check(arcs)]
  set arcs {}
  set trees [dict create]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^(in|out) (\S+) (max|min) (\S+)$} $line -> direction port side slack]} {
      lappend arcs [list $direction $port $side $slack]
    } elseif {[regexp {^tree (\S+) (\S+) (\S+)$} $line -> clock early late]} {
      dict set trees $clock [list $early $late]
    } elseif {$line ne ""} {
      result arcs 0 "unparsed line '$line' in $check(arcs)"
    }
  }
  close $handle
  result arcs [expr {[llength $arcs] >= 10 && [dict size $trees] > 0}] \
    "[llength $arcs] arcs and the latencies of [dict size $trees] clocks from $check(arcs)"
  if {$failures} {
    finish
  }

  # Load the flat block as the flat timing does, up to its judgement, with
  # the hand-off constraints of this corner in place of the project's. Both
  # analyses then count every budget from the same point, and a difference
  # between them is the views' own. The slice's constraints give only their
  # exceptions between clocks.
  set sdc $check(views)/tfe_top_$check(corner).func.sdc
  result input [expr {[file isfile $sdc] && [file size $sdc] > 0}] $sdc
  if {$failures} {
    finish
  }
  set constraints $check(out)/flat_$check(corner)_constraints
  file delete -force $constraints
  file mkdir $constraints
  file link -symbolic $constraints/tfe_top.func.sdc [file normalize $sdc]
  file link -symbolic $constraints/tfe_slice.func.sdc $check(root)/constraints/tfe_slice.func.sdc
  set ::env(FLAT_MODE) func
  set ::env(FLAT_CORNER) $check(corner)
  set ::env(FLAT_OUT) $check(out)/flat_$check(corner)
  set ::env(FLAT_CONSTRAINTS) $constraints
  set flat $check(root)/scripts/flat_timing.tcl
  set handle [open $flat]
  set text [read $handle]
  close $handle
  set middle [string first "\n# Read the sign-off constraints on the built tree" $text]
  set end [string first "\n# Judge setup and hold over the whole block" $text]
  if {$middle < 0 || $end < $middle} {
    result flat_loading 0 "$flat has no steps 'Read the sign-off constraints on the built tree' and 'Judge setup and hold over the whole block' to stop at"
    finish
  }
  uplevel #0 [string range $text 0 $middle]
  if {$failures} {
    finish
  }

  # Update the timing before the constraints, as the project's SDC does
  # while it picks its reference registers. The flat loading reads the
  # parasitics again after the constraints, and without an update between
  # the two reads the second adds to the first: a trial gave a slice net
  # twice its load and read an ADC hold path 0.14 ns late.
  sta::worst_slack_cmd max
  uplevel #0 [string range $text $middle $end]
  if {$failures} {
    finish
  }
  puts "Constraints: the flat block read with [file tail $sdc]"

  # Compare each clock's earliest and latest sink with the black box's. The
  # limit is the hold uncertainty that the budgets leave for the clock at
  # the far side of a port, which an error in the view's clock tree paths
  # spends for anyone who balances to them.
  set flat_trees [clock_latencies]
  dict for {clock bounds} $trees {
    lassign $bounds early late
    if {![dict exists $flat_trees $clock rise rise]} {
      result clock_tree 0 "$clock has no sinks in the flat block"
      continue
    }
    lassign [dict get $flat_trees $clock rise rise] flat_early flat_late
    set error [expr {max(abs($early - $flat_early), abs($late - $flat_late))}]
    result clock_tree [expr {$error <= $check(tree_limit)}] [format \
      "%s %s, black box %.3f to %.3f ns rising, flat %.3f to %.3f ns, %.3f ns apart at most against %.3f ns" \
      $check(corner) $clock $early $late $flat_early $flat_late $error $check(tree_limit)]
  }

  # Time the same arcs flat and compare. The black box must be nowhere more
  # optimistic than flat, to the check's rounding of 1 ps.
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
    set slack [get_property [lindex $ends 0] slack]
    set difference [format %+.3f [expr {$blackbox - $slack}]]
    set check_name [dict get {max setup min hold} $side]
    set verdict ""
    if {![llength $closest] || $difference > [lindex $closest 0]} {
      set closest [list $difference "$check_name $label"]
    }
    if {$difference > 0} {
      set verdict OPTIMISTIC
      incr optimistic
      result optimism 0 [format "%s %s %s: black box %.3f ns against flat %.3f ns, %s ns more optimistic than flat" \
        $check(corner) $check_name $label $blackbox $slack $difference]
    }
    puts $handle "# $label, $check_name"
    puts $handle [report_text { report_checks $option $object -path_delay $side -format full_clock_expanded -digits 3 }]
    set flag [string trim "$verdict [expr {abs($difference) > $check(limit) ? "FLAG" : ""}]"]
    if {[string match *FLAG $flag]} {
      incr flagged
    }
    lappend rows [format "%-5s %-5s %-32s %9.3f %9.3f %10s  %s" $check(corner) $check_name $label $blackbox $slack $difference $flag]
  }
  close $handle
  set table [format "%-5s %-5s %-32s %9s %9s %10s" corner check arc "black box" flat difference]
  append table "\n" [join $rows "\n"]
  puts $table
  set handle [open $check(out)/table_$check(corner).txt w]
  puts $handle [join $rows "\n"]
  close $handle
  result compare [expr {[llength $rows] == [llength $arcs]}] \
    [format "%d arcs compared, %d differ by more than %.0f ps, paths in %s" [llength $rows] $flagged [expr {$check(limit) * 1000}] $report]
  if {[llength $closest] && !$optimistic} {
    result optimism 1 [format "%d arcs, none more optimistic than flat, the closest %s at %s ns" \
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
  set results [level_results $level]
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
  set results [level_results $level]
  set views $check(handoff)/$level
  set spef $views/${level}_$corner.spef
  set record [expr {[info exists ::env(CHECK_RECORD)] ? $::env(CHECK_RECORD) : "$check(out)/sdc_project_$check(case).txt"}]
  if {$check(part) eq "sdc_project"} {
    set sdc $check(root)/constraints/$level.$mode.sdc
  } else {
    set sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "$views/${level}_$corner.$mode.sdc"}]
  }
  puts "Hand-off check: $level, $mode mode at the $corner corner, $sdc on $results/6_final.odb"
  set cells_view [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
  set sram_view [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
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
    result sdc_header [expr {[regexp {^# Generated .* from constraints/\S+\.sdc on \S+6_final\.odb, (\w+) corner} $first -> header_corner]
      && $header_corner eq $corner}] "written at the [expr {$header_corner eq "" ? "no" : $header_corner}] corner, read at the $corner corner: $first"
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

  # Take the worst setup and hold slack at each port
  set ports [dict create]
  foreach port [concat [all_inputs] [all_outputs]] {
    set slacks {}
    foreach side {max min} {
      set slack [get_property $port slack_$side]
      lappend slacks [expr {[string is double -strict $slack] && abs($slack) < 1e6 ? $slack : "none"}]
    }
    dict set ports [get_full_name $port] $slacks
  }

  # Keep the project's figures for the hand-off session
  if {$check(part) eq "sdc_project"} {
    set handle [open $record w]
    puts $handle "setup $setup"
    puts $handle "hold $hold"
    puts $handle "written $written"
    dict for {port slacks} $ports {
      puts $handle "port $port [join $slacks { }]"
    }
    close $handle
    set timed [llength [lsearch -all -not [join [dict values $ports]] none]]
    result sdc_timing [expr {abs($setup) < 1e6 && abs($hold) < 1e6 && $timed > 0}] \
      "figures of [dict size $ports] ports, $timed port slacks, kept in $record"
    finish
  }

  # Compare with the project's SDC in its own session at the same corner:
  # the worst slacks, the worst slack at each port, and the constraints
  # as write_sdc gives them apart from the port budgets, which the hand-off
  # counts from the clock pins
  if {![file isfile $record]} {
    result input 0 "no $record from the session on the project's SDC"
    finish
  }
  set project [dict create]
  set project_ports [dict create]
  set handle [open $record]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^(setup|hold|written) (\S+)$} $line -> key value]} {
      dict set project $key $value
    } elseif {[regexp {^port (\S+) (\S+) (\S+)$} $line -> port max min]} {
      dict set project_ports $port [list $max $min]
    } elseif {$line ne ""} {
      result input 0 "unparsed line '$line' in $record"
    }
  }
  close $handle
  if {[dict size $project] != 3 || ![dict size $project_ports]} {
    result input 0 "$record holds no complete figures"
    finish
  }
  set constraints {}
  set budgets {}
  foreach file [list [dict get $project written] $written] {
    set handle [open $file]
    set lines [split [regsub -all -line {^#.*\n} [read $handle] {}] "\n"]
    close $handle
    lappend constraints [lsearch -all -inline -not -regexp $lines {^set_(input|output)_delay }]
    lappend budgets [llength [lsearch -all -regexp $lines {^set_(input|output)_delay }]]
  }
  set same [expr {[lindex $constraints 0] eq [lindex $constraints 1]}]
  set setup_difference [expr {$setup - [dict get $project setup]}]
  set hold_difference [expr {$hold - [dict get $project hold]}]
  result sdc_slack [expr {abs($setup_difference) <= 0.001 && abs($hold_difference) <= 0.001 && $same}] \
    [format "setup %.4f against %.4f ns (%+.1f ps), hold %.4f against %.4f ns (%+.1f ps), other constraints %s as write_sdc gives them after the project's SDC (%d lines), port budgets %d against %d lines" \
      $setup [dict get $project setup] [expr {$setup_difference * 1000}] $hold [dict get $project hold] [expr {$hold_difference * 1000}] \
      [expr {$same ? "the same" : "not the same"}] [llength [lindex $constraints 1]] [lindex $budgets 1] [lindex $budgets 0]]
  set differing {}
  set largest 0.0
  set compared 0
  dict for {port slacks} $project_ports {
    if {![dict exists $ports $port]} {
      lappend differing "$port (not in the design)"
      continue
    }
    foreach side {setup hold} project_slack $slacks slack [dict get $ports $port] {
      if {$project_slack eq "none" || $slack eq "none"} {
        if {$project_slack ne $slack} {
          lappend differing "$port $side ($slack against $project_slack)"
        }
        continue
      }
      incr compared
      set difference [expr {abs($slack - $project_slack)}]
      set largest [expr {max($largest, $difference)}]
      if {$difference > 0.001} {
        lappend differing [format "%s %s (%.4f against %.4f ns)" $port $side $slack $project_slack]
      }
    }
  }
  result sdc_ports [expr {$compared > 0 && ![llength $differing] && [dict size $ports] == [dict size $project_ports]}] \
    [format "%d port slacks of %d ports compared, %d differ by more than 1 ps%s, the largest difference %.1f ps" \
      $compared [dict size $ports] [llength $differing] \
      [expr {[llength $differing] ? " (first [join [lrange $differing 0 2] {, }])" : ""}] [expr {$largest * 1000}]]
  finish
}

result part 0 "CHECK_PART is '$check(part)', not blackbox, flat, abstract, sdc_project or sdc_handoff"
finish
