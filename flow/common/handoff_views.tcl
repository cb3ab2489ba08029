# Hand-off timing views or constraints of one corner

source $::env(SCRIPTS_DIR)/util.tcl
set design $::env(DESIGN_NAME)
set out $::env(HANDOFF_DIR)
set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  utl::error FLW 963 "Hand-off views: load one corner a session, not '$corner'"
}

proc read_text {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  return $text
}

proc write_text {file text} {
  set handle [open $file w]
  puts -nonewline $handle $text
  close $handle
}

# Read the corner's libraries. The slice's hand-off views are read as its
# early view for the shortest paths and its late view for the longest. A
# session that takes the slews at the slice's pins reads the slice's views
# as the top's flow did.
define_corners $corner
set blocks {}
set libraries {}
set block_views [expr {[info exists ::env(TFE_SLICE_VIEWS)] ? [file normalize $::env(TFE_SLICE_VIEWS)] : ""}]
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  set stem [file rootname $lib]
  if {[file normalize [file dirname $lib]] ne $block_views} {
    log_cmd read_liberty -corner $corner $lib
    lappend libraries $lib
  } elseif {[info exists ::env(HANDOFF_CONTEXT)]} {
    log_cmd read_liberty -corner $corner $lib
    lappend blocks [string range [file tail $stem] 0 end-[string length _$corner]]
  } else {
    log_cmd read_liberty -corner $corner -min ${stem}_early.lib
    log_cmd read_liberty -corner $corner -max ${stem}_late.lib
    lappend libraries ${stem}_late.lib
    lappend blocks [string range [file tail $stem] 0 end-[string length _$corner]]
  }
}
read_db $::env(HANDOFF_SOURCE)/6_final.odb

# Take the flow's parasitics of the corner, or extract them where the flow
# wrote none. The extraction writes into this session's own results folder.
set spef $out/${design}_$corner.spef
if {$::env(HANDOFF_EXTRACT) eq "1"} {
  source $::env(TFE_FLOW)/common/final_parasitics.tcl
  file rename -force $spef $out/${design}_$corner.spef
  set spef $out/${design}_$corner.spef
  puts "Views: extracted $spef from 6_final.odb"
} elseif {![file isfile $spef]} {
  utl::error FLW 964 "Hand-off views: no $spef"
} else {
  read_spef $spef
}

# Write the slews that the top gives at each input of the slice, the
# slowest over the instances for the longest paths and the fastest for the
# shortest, rising and falling
if {[info exists ::env(HANDOFF_CONTEXT)]} {
  set ::clock_tree_built 1
  read_sdc $::env(PROJECT_ROOT)/constraints/$design.func.sdc
  set_propagated_clock [all_clocks]
  read_spef $spef
  set slews [dict create]
  set instances {}
  set slowest {0 ""}
  foreach block $blocks {
    foreach instance [get_cells -quiet -filter "ref_name == $block"] {
      lappend instances [get_full_name $instance]
      foreach pin [get_pins -of_objects $instance -filter "direction == input"] {
        set port [get_property $pin lib_pin_name]
        set found [lmap key {max_rise max_fall min_rise min_fall} {get_property $pin slew_$key}]
        if {[dict exists $slews $port]} {
          set found [lmap value $found kept [dict get $slews $port] side {max max min min} {
            expr {$side eq "max" ? max($value, $kept) : min($value, $kept)}
          }]
        }
        dict set slews $port $found
        if {[lindex $found 0] > [lindex $slowest 0]} {
          set slowest [list [lindex $found 0] [get_full_name $pin]]
        }
      }
    }
  }
  if {![llength $instances]} {
    utl::error FLW 973 "Hand-off views: $design holds no instance of [join $blocks {, }]"
  }
  set file [open $::env(HANDOFF_CONTEXT) w]
  dict for {port values} $slews {
    puts $file "$port $values"
  }
  close $file
  puts [format "Views: slews at %d inputs of %s (%s) written to %s, the slowest %.3f ns rising at %s" [dict size $slews] \
    [join $blocks {, }] [join $instances {, }] [file tail $::env(HANDOFF_CONTEXT)] {*}$slowest]
  exit
}

# Write one mode's constraints of this corner as plain SDC. The project's
# SDC takes its port budgets from a helper of the sign-off tool, so it is
# read here as the routed timing reads it, on the built tree. Each budget
# then counts from the clock's arrival at a reference register, which
# write_sdc names with -reference_pin and which moves with the corner.
set mode [expr {[info exists ::env(HANDOFF_MODE)] ? $::env(HANDOFF_MODE) : ""}]
if {$mode ne ""} {
  set source constraints/$design.$mode.sdc
  set ::clock_tree_built 1
  read_sdc $::env(PROJECT_ROOT)/$source
  set_propagated_clock [all_clocks]
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1
  read_spef $spef
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set written $::env(RESULTS_DIR)/${design}_$corner.$mode.sdc
  write_sdc -digits 4 -no_timestamp $written
  set body [read_text $written]

  # Count each budget from the clock edge at the block's pin instead. OpenSTA
  # takes the reference register's late arrival for a -max budget and its
  # early arrival for a -min one, with no reconvergence credit, so adding
  # that arrival to an input's delay and taking it off an output's gives
  # the same slacks. The constraints then name no pin inside the block and
  # read alike on the block's netlist, the flat block and the timing views.
  set lines {}
  set references [dict create]
  foreach line [split $body "\n"] {
    if {![string match "*-reference_pin*" $line]} {
      lappend lines $line
      continue
    }
    if {![regexp {^set_(input|output)_delay (\S+) (.*) -reference_pin \[get_pins \{([^\}]*)\}\] (\[get_ports .*)$} $line -> direction delay options pin ports]
        || [string match "*-clock_fall*" $options] || [string match "*-network_latency_included*" $options]} {
      utl::error FLW 982 "Hand-off constraints: a budget with a reference pin that can't be counted from the clock pin: $line"
    }
    set sides [regexp -all -inline -- {-(?:min|max)\M} $options]
    if {![llength $sides]} {
      set sides {-min -max}
    }
    regsub -all -- { -(?:min|max)\M} $options {} options
    foreach side $sides {
      set arrival [get_property [get_pins $pin] arrival[string map {- _} $side]_rise]
      if {![string is double -strict $arrival]} {
        utl::error FLW 983 "Hand-off constraints: no clock arrival at the reference pin $pin"
      }
      dict set references $pin $side $arrival
      set sign [expr {$direction eq "input" ? 1 : -1}]
      lappend lines [format "set_%s_delay %.4f %s %s %s" $direction [expr {$delay + $sign * $arrival}] $options $side $ports]
    }
  }

  # Write the constraints behind a line that names their sources
  set database [string map [list $::env(PROJECT_ROOT)/ ""] $::env(HANDOFF_SOURCE)/6_final.odb]
  set sdc $out/${design}_$corner.$mode.sdc
  set file [open $sdc w]
  puts $file "# Generated with write_sdc by flow/common/handoff_views.tcl from $source on $database, $corner corner, clock tree propagated, port budgets counted from the clock edge at the block's clock pins"
  puts -nonewline $file [join $lines "\n"]
  close $file
  set counted [join [lmap pin [dict keys $references] {format "%s %.3f to %.3f ns" $pin [dict get $references $pin -min] [dict get $references $pin -max]}] {, }]
  puts [format "Constraints: wrote %s from %s, setup WNS %.3f ns, hold WNS %.3f ns at the %s corner, budgets counted from the clock pins with the arrivals at %d reference pins (%s)" \
    [file tail $sdc] $source $setup $hold $corner [dict size $references] $counted]
  exit
}

# Copy an SDF with its cell and net delays derated. The shortest delay of
# each arc takes the early derate, the longest the late one, or also the
# early one when late_side is early. The arcs of the given cells keep their
# values, and the given drive delays are taken off the wires they name
# first. The timing checks are left out: read back, a hold check would take
# its longest value, and without them each check takes its value from the
# slews as in flat timing. The flat database's instance names hold the
# divider, so they are written unescaped.
proc derate_sdf {from to derates late_side keep drives} {
  set input [open $from]
  set output [open $to w]
  set celltype ""
  set checks 0
  while {[gets $input line] >= 0} {
    if {$checks} {
      set checks [expr {$line ne "  )"}]
      continue
    } elseif {[regexp {^\s*\(TIMINGCHECK} $line]} {
      set checks 1
      continue
    }
    regexp {^\s*\(CELLTYPE "([^"]*)"\)} $line -> celltype
    if {[regexp {^\s*\((IOPATH|INTERCONNECT) (\S+) (\S+) } $line -> kind source sink]} {
      set type [expr {$kind eq "IOPATH" ? "cell" : "net"}]
      set offsets [expr {$kind eq "INTERCONNECT" && [dict exists $drives "$source $sink"] ? [dict get $drives "$source $sink"] : {}}]
      set index 0
      set early [expr {$celltype in $keep ? 1.0 : [dict get $derates early $type]}]
      set late [expr {$celltype in $keep ? 1.0 : [dict get $derates $late_side $type]}]
      set written ""
      set rest $line
      while {[regexp -indices {\(([^():]*)::([^():]*)\)} $rest triple low high]} {
        set shortest [string range $rest {*}$low]
        set longest [string range $rest {*}$high]
        if {![string is double -strict $shortest] || ![string is double -strict $longest]} {
          error "$from: a delay that can't be derated in '$line'"
        }
        if {[llength $offsets]} {
          lassign [lindex $offsets $index] drive_shortest drive_longest
          set shortest [expr {$shortest - $drive_shortest}]
          set longest [expr {$longest - $drive_longest}]
        }
        if {$late_side eq "early"} {
          set longest $shortest
        }
        append written [string range $rest 0 [expr {[lindex $triple 0] - 1}]]
        append written [format "(%.6f::%.6f)" [expr {$shortest * $early}] [expr {$longest * $late}]]
        set rest [string range $rest [expr {[lindex $triple 1] + 1}] end]
        incr index
      }
      if {$written eq ""} {
        error "$from: no delay in '$line'"
      }
      set line $written$rest
    }
    puts $output [string map {\\/ /} $line]
  }
  close $input
  close $output
}

# Give the delays of the wires from the given inputs in an SDF
proc input_wires {sdf inputs} {
  set wires [dict create]
  foreach line [split [read_text $sdf] "\n"] {
    if {[regexp {^\s*\(INTERCONNECT (\S+) (\S+) (.*)$} $line -> source sink triples] && [dict exists $inputs $source]} {
      dict set wires "$source $sink" [lmap {triple low high} [regexp -all -inline {\(([^():]*)::([^():]*)\)} $triples] {list $low $high}]
    }
  }
  return $wires
}

# Stop unless every cell and net arc has its delay from the SDF
proc check_annotation {sdf} {
  sta::redirect_string_begin
  report_annotated_delay -cell -net -from_in_ports -to_out_ports
  set report [sta::redirect_string_end]
  if {![regexp {\n-+\n\s*(\d+)\s+(\d+)\s+(\d+)\s*$} $report -> total annotated missing] || $missing != 0 || $annotated == 0} {
    utl::error FLW 968 "Hand-off views: [file tail $sdf] leaves arcs without an annotated delay\n$report"
  }
  return $annotated
}

# Give the name, start and end of each pin group of a timing model
proc pin_groups {text} {
  set groups {}
  foreach {match name} [regexp -all -indices -inline {\n    pin\("([^"]+)"\) \{\n} $text] {
    set end [expr {[string first "\n    \}\n" $text [lindex $match 0]] + 5}]
    lappend groups [string range $text {*}$name] [list [lindex $match 0] $end]
  }
  return $groups
}

# Give the start and end of each timing group of a pin group
proc timing_groups {block} {
  set groups {}
  foreach match [regexp -all -indices -inline {\n      timing\(\) \{\n} $block] {
    lappend groups [list [lindex $match 0] [expr {[string first "\n      \}\n" $block [lindex $match 0]] + 7}]]
  }
  return $groups
}

# Give the related pins and types of the timing groups of a text
proc arc_signature {text} {
  return [regexp -all -inline {(?:related_pin|timing_type) : [^;]*;} $text]
}

# Replace the parts of a text at the given spans, which are in order
proc replace_spans {text spans parts} {
  set result ""
  set at 0
  foreach span $spans part $parts {
    append result [string range $text $at [expr {[lindex $span 0] - 1}]] $part
    set at [expr {[lindex $span 1] + 1}]
  }
  return $result[string range $text $at end]
}

# Give a table's value at a load, linear between the two points around it
proc table_value {points delays load} {
  set low 0
  while {$low < [llength $points] - 2 && $load > [lindex $points [expr {$low + 1}]]} {
    incr low
  }
  lassign [lrange $points $low [expr {$low + 1}]] x0 x1
  lassign [lrange $delays $low [expr {$low + 1}]] y0 y1
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

# Derate the load-dependent part of each output's delay tables and match it
# to the routed net. The timing model adds the load from the pin's own
# capacitance upward through the driver's table alone, which carries no
# derate and leaves out the route's resistance. Each table is therefore
# bent to grow by the measured growth at the measured load, all of it
# times the derate.
proc derate_loads {text factor side growth loads} {
  set spans {}
  set parts {}
  foreach {name span} [pin_groups $text] {
    set block [string range $text {*}$span]
    if {![regexp {\n      direction : output;} $block] || ![regexp {\n      capacitance : ([-0-9.eE+]+);} $block -> own_load]} {
      continue
    }
    set load [expr {[dict exists $loads $name] ? [dict get $loads $name] : 0}]
    set tables {}
    set values {}
    foreach {match edge axis table} [regexp -all -indices -inline {\n +cell_(rise|fall)\([^)]*\) \{\n +index_1\("([^"]*)"\);\n +values\("([^"]*)"\);} $block] {
      set edge [string range $block {*}$edge]
      set points [split [string map {" " ""} [string range $block {*}$axis]] ,]
      set delays [split [string range $block {*}$table] ,]
      set own [table_value $points $delays $own_load]
      set bend 0.0
      if {$load > 0 && [dict exists $growth $name $edge $side]} {
        set bend [expr {([dict get $growth $name $edge $side] - [table_value $points $delays [expr {$own_load + $load}]] + $own) / $load}]
      }
      lappend tables $table
      lappend values [join [lmap point $points delay $delays {
        format %.5f [expr {$own + $factor * ($delay - $own + $bend * ($point - $own_load))}]
      }] ,]
    }
    lappend spans $span
    lappend parts [replace_spans $block $tables $values]
  }
  return [replace_spans $text $spans $parts]
}

# Declare the supply ports as supply pins. The timing model writes them as
# signal inputs, which the abstract's supply pins would contradict.
proc declare_supplies {text file} {
  regexp {nom_voltage\s*:\s*([0-9.]+);} $text -> voltage
  set maps {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set type [$bterm getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set supply [$bterm getName]
    set signal "    pin(\"$supply\") \{\n      direction : input;\n      capacitance : 0.0000;\n    \}\n"
    if {[string first $signal $text] < 0} {
      utl::error FLW 965 "Hand-off views: $file has no plain pin $supply to declare as a supply pin"
    }
    set role [expr {$type eq "POWER" ? "primary_power" : "primary_ground"}]
    set text [string map [list $signal "    pg_pin(\"$supply\") \{\n      voltage_name : $supply;\n      pg_type : $role;\n    \}\n"] $text]
    lappend maps [format "  voltage_map (%s, %s);" $supply [expr {$type eq "POWER" ? $voltage : "0.00"}]]
  }
  if {![llength $maps]} {
    utl::error FLW 966 "Hand-off views: $::design has no supply ports"
  }
  set at [string first "  nom_voltage" $text]
  set at [expr {[string first "\n" $text $at] + 1}]
  return "[string range $text 0 [expr {$at - 1}]][join $maps "\n"]\n[string range $text $at end]"
}

# Give each clock's latency from its pin to its earliest and latest sink,
# by clock edge and sink edge, with the slices' own clock trees added
proc clock_latencies {} {
  set latencies [dict create]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    sta::redirect_string_begin
    report_clock_latency -clock $name -include_internal_latency -digits 6
    set report [sta::redirect_string_end]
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
      utl::error FLW 984 "Hand-off views: no latency of $name from its pin to its sinks\n$report"
    }
  }
  return $latencies
}

# Set a view's clock tree paths to the given latencies. The timing model
# picks each clock's earliest and latest sink by the latency with a slice's
# own tree, but writes only the delay up to that sink, so where the latest
# sink lies in a slice its path ends at the slice's clock pin. At the fast
# corner that put core_clk's latest path below its earliest.
proc set_clock_tree_paths {text latencies} {
  set ports [dict create]
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      dict set ports [get_full_name $source] [get_name $clock]
    }
  }
  set spans {}
  set parts {}
  set found [dict create]
  foreach {name span} [pin_groups $text] {
    if {![dict exists $ports $name]} {
      continue
    }
    set clock [dict get $ports $name]
    set block [string range $text {*}$span]
    set groups {}
    set rewritten {}
    foreach group [timing_groups $block] {
      set timing [string range $block {*}$group]
      if {![regexp {timing_type : (min|max)_clock_tree_path;} $timing -> bound]} {
        continue
      }
      if {![regexp {timing_sense : (positive|negative)_unate;} $timing -> sense]} {
        utl::error FLW 985 "Hand-off views: a clock tree path of $name without a unate sense"
      }
      foreach edge {rise fall} {
        set from [expr {$sense eq "positive" ? $edge : [dict get {rise fall fall rise} $edge]}]
        if {![regexp "cell_$edge\\(scalar\\)" $timing]} {
          continue
        }
        if {![dict exists $latencies $clock $from $edge]} {
          utl::error FLW 986 "Hand-off views: no latency of $clock from a $from edge to a $edge at its sinks for the view's clock tree path"
        }
        set value [lindex [dict get $latencies $clock $from $edge] [expr {$bound eq "max"}]]
        if {[regsub "(cell_$edge\\(scalar\\) .\\s*values\\(\")\[^\"\]*(\"\\))" $timing [format "\\1%.5f\\2" $value] timing] != 1} {
          utl::error FLW 987 "Hand-off views: the $bound clock tree path of $name has no scalar $edge value to set"
        }
      }
      dict incr found $clock
      lappend groups $group
      lappend rewritten $timing
    }
    lappend spans $span
    lappend parts [replace_spans $block $groups $rewritten]
  }
  foreach clock [dict values $ports] {
    if {![dict exists $found $clock] || [dict get $found $clock] < 2} {
      utl::error FLW 988 "Hand-off views: the timing model gives $clock no earliest and latest clock tree path"
    }
  }
  return [replace_spans $text $spans $parts]
}

# Add a guard band to a view's arcs, toward the pessimistic side of the view:
# later outputs and larger setup constraints in the late view, earlier
# outputs and larger hold constraints in the early one. The clock tree paths
# keep their values.
proc guard_band {text side band} {
  set spans {}
  set parts {}
  foreach group [timing_groups $text] {
    set block [string range $text {*}$group]
    if {![regexp {timing_type : (\S+);} $block -> type]} {
      set type combinational
    }
    set tables {}
    set sign 1
    if {[regexp {^(setup|recovery)_} $type]} {
      set tables [expr {$side eq "late" ? {rise_constraint fall_constraint} : {}}]
    } elseif {[regexp {^(hold|removal)_} $type]} {
      set tables [expr {$side eq "early" ? {rise_constraint fall_constraint} : {}}]
    } elseif {[regexp {^(combinational|rising_edge|falling_edge|three_state|clear|preset)} $type]} {
      set tables {cell_rise cell_fall}
      set sign [expr {$side eq "late" ? 1 : -1}]
    }
    if {![llength $tables]} {
      continue
    }
    set shifted ""
    set at 0
    foreach match [regexp -all -indices -inline "\n        (?:[join $tables |])\\(\[^)\]*\\) \\\{\n" $block] {
      set start [string first "values(" $block [lindex $match 1]]
      set end [string first ");" $block $start]
      if {$start < 0 || $end < 0} {
        error "guard band: a table without values in the $type arc"
      }
      set values [string range $block $start $end]
      set numbers [regexp -all -inline {\-?[0-9]+\.?[0-9]*(?:[eE][-+]?[0-9]+)?} $values]
      set floor [expr {$sign < 0 ? 0.0 : "-inf"}]
      set moved [lmap number $numbers {format %.5f [expr {max($floor, $number + $sign * $band)}]}]
      set rewritten ""
      foreach piece [regexp -all -inline -indices {\-?[0-9]+\.?[0-9]*(?:[eE][-+]?[0-9]+)?} $values] {
        lappend rewritten $piece
      }
      set result ""
      set last 0
      foreach piece $rewritten number $moved {
        append result [string range $values $last [expr {[lindex $piece 0] - 1}]] $number
        set last [expr {[lindex $piece 1] + 1}]
      }
      append result [string range $values $last end]
      append shifted [string range $block $at [expr {$start - 1}]] $result
      set at [expr {$end + 1}]
    }
    if {$at == 0} {
      error "guard band: no [join $tables { or }] table in the $type arc"
    }
    append shifted [string range $block $at end]
    lappend spans $group
    lappend parts $shifted
  }
  return [replace_spans $text $spans $parts]
}

# Read the functional constraints on the built tree
set source constraints/$design.func.sdc
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/$source
set_propagated_clock [all_clocks]

# Read the parasitics again, since set_load came after them
read_spef $spef

# Give the worst slack of the paths into each output, rising and falling,
# longest and shortest
proc output_slacks {} {
  set slacks [dict create]
  foreach port [all_outputs] {
    foreach edge {rise fall} {
      foreach side {max min} {
        set ends [find_timing_paths -${edge}_to $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
        if {[llength $ends]} {
          dict set slacks [get_full_name $port] $edge $side [get_property [lindex $ends 0] slack]
        }
      }
    }
  }
  return $slacks
}

# Measure how much each output's arrival grows from no load to the
# constraints' load on the routed net, without the derates, which are taken
# from the constraints' file below
unset_timing_derate
set loads [dict create]
foreach port [all_outputs] {
  dict set loads [get_full_name $port] [sta::capacitance_sta_ui [sta::port_ext_pin_cap $port max]]
}
set loaded [output_slacks]

# Take the output loads out, as the timing model does while it
# characterizes, so that the annotated delays below are those of its loads.
# The parasitics are read again, since their reduction holds the loads.
set_load 0 [all_outputs]
set_clock_latency -source 0 [all_clocks]
read_spef $spef
set growth [dict create]
dict for {port edges} [output_slacks] {
  dict for {edge sides} $edges {
    dict for {side slack} $sides {
      if {[dict exists $loaded $port $edge $side]} {
        set change [expr {[dict get $loaded $port $edge $side] - $slack}]
        dict set growth $port $edge $side [expr {$side eq "max" ? -$change : $change}]
      }
    }
  }
}
set largest {"" 0}
dict for {port edges} $growth {
  dict for {edge sides} $edges {
    if {[dict exists $sides max] && [dict get $sides max] > [lindex $largest 1]} {
      set largest [list "$port $edge" [dict get $sides max]]
    }
  }
}
puts [format "Views: %d outputs timed at the constraints' load and without it, the largest growth %.3f ns at %s" \
  [dict size $growth] [lindex $largest 1] [lindex $largest 0]]

# Drive the slice's inputs with the slews that the top gives at its pins.
# The slice's own constraints drive them with a sg13g2_buf_4, whose slews
# lie far below those of the top's long routes into the slice, and views
# timed with those would read the paths into the slice early. A driving
# cell can't be unset, so it is set again without a cell.
if {[info exists ::env(HANDOFF_SLEWS)]} {
  set slews [dict create]
  foreach line [split [string trim [read_text $::env(HANDOFF_SLEWS)]] "\n"] {
    dict set slews [lindex $line 0] [lrange $line 1 end]
  }
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {[[[ord::get_db_block] findBTerm $name] getSigType] in {POWER GROUND}} {
      continue
    }
    if {![dict exists $slews $name]} {
      utl::error FLW 974 "Hand-off views: [file tail $::env(HANDOFF_SLEWS)] gives no slew at $name"
    }
    sta::set_drive_cell_cmd NULL NULL $port NULL 0 0 NULL rise_fall min_max
    foreach {side edge} {max rise max fall min rise min fall} slew [dict get $slews $name] {
      set_input_transition -$side -$edge $slew $port
    }
  }
  puts "Views: inputs at the slews of [file tail $::env(HANDOFF_SLEWS)], from [dict size $slews] pins"
}

# Write each cell and net delay of the corner
set sdf $::env(RESULTS_DIR)/${design}_$corner.sdf
write_sdf -digits 6 -no_timestamp $sdf

# Find the driving cells' delays as a user of the views sees them, into the
# pin's capacitance alone. The timing model keeps the driving cells inside
# its arcs, and your tool adds them again, so the wires from the inputs take
# the delays into the real net less those into the pin.
set drives [dict create]
if {![info exists ::env(HANDOFF_SLEWS)]} {
  set pins $::env(RESULTS_DIR)/${design}_${corner}_pins.lib
  write_timing_model -scene $corner -library_name ${design}_${corner}_pins $pins
  set inputs [dict create]
  foreach {match name load} [regexp -all -inline {\n    pin\("([^"]+)"\) \{\n      direction : input;\n(?:      clock : true;\n)?      capacitance : ([0-9.]+);} [read_text $pins]] {
    dict set inputs $name $load
  }
  foreach port [all_inputs] {
    if {![dict exists $inputs [get_full_name $port]]} {
      utl::error FLW 972 "Hand-off views: [file tail $pins] gives no capacitance of [get_full_name $port]"
    }
    sta::set_pi_model [get_full_name $port] [dict get $inputs [get_full_name $port]] 0 0
  }
  set lumped $::env(RESULTS_DIR)/${design}_${corner}_lumped.sdf
  write_sdf -digits 6 -no_timestamp $lumped
  set drives [input_wires $lumped $inputs]
  read_spef $spef
  set largest [lindex [lsort -real -index 1 [lmap {wire values} $drives {list [lindex $wire 0] [lindex $values 0 1]}]] end]
  puts [format "Views: %d wires from %d inputs less the driving cells' delays into the pins, the largest %.3f ns rising at %s" \
    [dict size $drives] [llength [lsort -unique [lmap wire [dict keys $drives] {lindex $wire 0}]]] [lindex $largest 1] [lindex $largest 0]]
}

# Write a view without the derates for the check's fault
set base $::env(RESULTS_DIR)/${design}_${corner}_nominal.sdf
derate_sdf $sdf $base {early {cell 1.0 net 1.0} late {cell 1.0 net 1.0}} late $blocks $drives
read_sdf -unescaped_dividers $base
check_annotation $base
set nominal $::env(RESULTS_DIR)/${design}_${corner}_nominal.lib
write_timing_model -scene $corner -library_name ${design}_${corner}_nominal $nominal
write_text $nominal [set_clock_tree_paths [read_text $nominal] [clock_latencies]]

# Take the derates from the constraints
set derates [dict create]
foreach line [split [read_text $::env(PROJECT_ROOT)/$source] "\n"] {
  if {![regexp {^\s*set_timing_derate\M} $line]} {
    continue
  }
  if {![regexp {^\s*set_timing_derate -(early|late) ([0-9.]+) -(cell|net)_delay\s*$} $line -> side value type]} {
    utl::error FLW 967 "Hand-off views: $source sets a derate the views can't carry: $line"
  }
  dict set derates $side $type $value
}
foreach side {early late} {
  foreach type {cell net} {
    if {![dict exists $derates $side $type]} {
      utl::error FLW 969 "Hand-off views: $source sets no $side derate on $type delays"
    }
  }
}

# Annotate every cell and net delay with the derates. write_timing_model sets
# the constraints' derates aside, so the views carry them in the delays
# themselves. The slice's arcs are already derated in its views.
set ocv $::env(RESULTS_DIR)/${design}_${corner}_ocv.sdf
derate_sdf $sdf $ocv $derates late $blocks $drives
read_sdf -unescaped_dividers $ocv
set annotated [check_annotation $ocv]
puts [format "Views: %d arcs annotated from %s, cells early %s and late %s, nets early %s and late %s%s" $annotated \
  [file tail $ocv] [dict get $derates early cell] [dict get $derates late cell] [dict get $derates early net] \
  [dict get $derates late net] [expr {[llength $blocks] ? ", [join $blocks {, }] from its early and late views" : ""}]]

# Write the late view. Its setup and hold arcs hold the early clock against
# the late data and the reverse, and its outputs the latest arrival.
set late_model $::env(RESULTS_DIR)/${design}_${corner}_late.lib
write_timing_model -scene $corner -library_name ${design}_${corner}_late $late_model

# Take the clock tree paths with the slices' own trees
set tree_paths [clock_latencies]
puts "Views: clock tree paths from the pins to the earliest and latest sink[expr {[llength $blocks] ? ", the trees inside [join $blocks {, }] included" : ""}], [join [lmap clock [dict keys $tree_paths] {format "%s %.3f to %.3f ns" $clock {*}[dict get $tree_paths $clock rise rise]}] {, }] rising"

# Give the view's pins the limits of the cells on their ports
source $::env(TFE_FLOW)/common/boundary_limits.tcl
boundary_limits $late_model $corner $libraries

# Write the model again with every delay early. write_timing_model takes each
# output from the latest arrival only, so the early view takes its outputs
# from this model and the rest from the late one.
set early_sdf $::env(RESULTS_DIR)/${design}_${corner}_early.sdf
derate_sdf $sdf $early_sdf $derates early $blocks $drives
read_sdf -unescaped_dividers $early_sdf
check_annotation $early_sdf
set early_model $::env(RESULTS_DIR)/${design}_${corner}_early_outputs.lib
write_timing_model -scene $corner -library_name ${design}_${corner}_early $early_model

# Put the early outputs into a copy of the late view
set late_text [set_clock_tree_paths [read_text $late_model] $tree_paths]
set outputs_text [read_text $early_model]
set early_outputs [dict create {*}[pin_groups $outputs_text]]
set spans {}
set parts {}
set replaced 0
foreach {name span} [pin_groups $late_text] {
  set block [string range $late_text {*}$span]
  if {![regexp {\n      direction : output;} $block]} {
    continue
  }
  if {![dict exists $early_outputs $name]} {
    utl::error FLW 970 "Hand-off views: [file tail $early_model] has no output $name"
  }
  set other [string range $outputs_text {*}[dict get $early_outputs $name]]
  set groups [timing_groups $block]
  set found [lmap group [timing_groups $other] {string range $other {*}$group}]
  if {[lmap group $groups {arc_signature [string range $block {*}$group]}] ne [lmap text $found {arc_signature $text}]} {
    utl::error FLW 971 "Hand-off views: the arcs of $name differ between the late and the early model"
  }
  lappend spans $span
  lappend parts [replace_spans $block $groups $found]
  incr replaced [llength $found]
}
set early_text [replace_spans $late_text $spans $parts]
regsub {^library \([^)]*\)} $early_text "library (${design}_${corner}_early)" early_text

# Derate the outputs' load-dependent delays, add the guard band, declare the
# supplies, and write both views. The black box read 1 ps more optimistic
# than flat timing on a hold arc of reg_ack in top-route-10, within the
# tables' interpolation, so every arc carries 5 ps toward its pessimistic
# side.
set guard 0.005
set views {}
foreach {side text} [list late $late_text early $early_text] {
  set lib $out/${design}_${corner}_$side.lib
  set text [derate_loads $text [dict get $derates $side cell] [dict get {late max early min} $side] $growth $loads]
  write_text $lib [declare_supplies [guard_band $text $side $guard] $lib]
  lappend views [file tail $lib]
}
write_text $nominal [declare_supplies [read_text $nominal] $nominal]
set supplies {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    lappend supplies [$bterm getName]
  }
}
puts "Views: wrote [join $views { and }] from 6_final.odb and [file tail $spef], $replaced output arcs early in the early view, supply pins [join $supplies {, }]"
puts "Views: wrote [file tail $nominal] without derates into the session's results"
