# Routed timing of one corner and mode

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

set mode $::env(TFE_MODE)
source $::env(TFE_FLOW)/common/final_parasitics.tcl

# Read the sign-off constraints of the mode on the built tree
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/$::env(DESIGN_NAME).$mode.sdc
set_propagated_clock [all_clocks]
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Read the parasitics again, since the constraints asked for arrivals before
# their loads were final
read_spef $spef

# Write the reports
set report $::env(REPORTS_DIR)/6_timing_${mode}_$corner.rpt
report_worst_slack -max -digits 3 > $report
report_tns -max -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_tns -min -digits 3 >> $report
report_checks -path_delay max -group_path_count 5 -format end -digits 3 >> $report
report_checks -path_delay min -group_path_count 5 -format end -digits 3 >> $report
report_checks -path_delay max -fields {slew cap fanout} -digits 3 >> $report
report_checks -path_delay min -fields {slew cap fanout} -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
puts [format "Routed timing %s %s: setup WNS %.3f ns TNS %.3f ns, hold WNS %.3f ns TNS %.3f ns (%s)" \
  $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns $report]

# Print the worst capacitance and slew ratios, data and clock path. OpenSTA
# applies a -clock_path limit to ideal clocks only, so the constraints' limit
# is applied here to the pins of the propagated trees. The line gives figures
# for the flat check to compare with and never stops the session.
if {[catch {
  set file [open $::env(PROJECT_ROOT)/constraints/$::env(DESIGN_NAME).$mode.sdc]
  set clock_limit ""
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*set_max_transition\s} $line] && [string match *-clock_path* $line]
        && [regexp {\s(\d*\.?\d+)(\s|$)} $line -> value] && ($clock_limit eq "" || $value < $clock_limit)} {
      set clock_limit $value
    }
  }
  close $file

  # Collect the clock tree pins
  set clock_pins {}
  foreach pin [get_pins -hierarchical *] {
    if {[sta::is_clock $pin]} {
      dict set clock_pins [get_full_name $pin] 1
    }
  }
  foreach port [get_ports *] {
    if {[sta::is_clock [sta::get_port_pin $port]]} {
      dict set clock_pins [get_full_name $port] 1
    }
  }

  # Keep the pin of the highest ratio of each kind
  sta::redirect_string_begin
  set status [catch {report_check_types -max_slew -max_capacitance -max_count 100000000 -digits 4} message]
  set checks [sta::redirect_string_end]
  if {$status} {
    error $message
  }
  set worst {capacitance "" "data slew" "" "clock path slew" ""}
  set section ""
  set unparsed 0
  foreach line [split $checks "\n"] {
    if {$line in {"max slew" "max capacitance"}} {
      set section [lindex $line 1]
    } elseif {$section ne "" && [regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+)?\s*\((MET|VIOLATED)\)$} $line -> name limit value]
              && $limit > 0} {
      set kind capacitance
      if {$section eq "slew"} {
        set kind "data slew"
        if {[dict exists $clock_pins $name]} {
          set kind "clock path slew"
          if {$clock_limit ne "" && $clock_limit < $limit} {
            set limit $clock_limit
          }
        }
      }
      set ratio [expr {double($value) / $limit}]
      if {[dict get $worst $kind] eq "" || $ratio > [lindex [dict get $worst $kind] 3]} {
        dict set worst $kind [list $name $value $limit $ratio]
      }
    } elseif {[string trim $line] ne "" && ![regexp {^(Pin\s+Limit\s|-+$)} $line]} {
      incr unparsed
    }
  }

  # Print the figures, in the report as well
  set figures {}
  foreach {kind unit} {capacitance pF "data slew" ns "clock path slew" ns} {
    if {[dict get $worst $kind] eq ""} {
      lappend figures "$kind not reported"
      continue
    }
    lassign [dict get $worst $kind] name value limit ratio
    lappend figures [format "%s %s %.4f of %.4f %s (ratio %.3f)" $kind $name $value $limit $unit $ratio]
  }
  if {$unparsed} {
    lappend figures "$unparsed lines not parsed"
  }
  if {$clock_limit eq ""} {
    lappend figures "no -clock_path limit in the constraints"
  }
  set line "Electrical $mode $corner: [join $figures {, }]"
  puts $line
  set file [open $report a]
  puts $file $line
  close $file
} message]} {
  puts "Electrical $mode $corner: not read ($message)"
}

# Report the built tree's insertion delay and skew
source $::env(TFE_FLOW)/common/cts_latency.tcl
