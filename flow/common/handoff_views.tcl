# Hand-off timing view of one corner, or constraints of one mode

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HANDOFF_SOURCE)/6_final.odb
set design $::env(DESIGN_NAME)
set out $::env(HANDOFF_DIR)
set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  utl::error FLW 963 "Hand-off views: load one corner a session, not '$corner'"
}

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

# Write one mode's constraints as plain SDC. The project's SDC takes its port
# budgets from a helper of the sign-off tool, so it is read here as the
# routed timing reads it, on the built tree, and write_sdc gives the
# reference registers the helper chose as pin names. Those are chosen at this
# corner alone.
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

  # Write the constraints behind a line that names their sources
  set written $::env(RESULTS_DIR)/$design.$mode.sdc
  write_sdc -digits 4 -no_timestamp $written
  set file [open $written]
  set body [read $file]
  close $file
  set database [string map [list $::env(PROJECT_ROOT)/ ""] $::env(HANDOFF_SOURCE)/6_final.odb]
  set sdc $out/$design.$mode.sdc
  set file [open $sdc w]
  puts $file "# Generated with write_sdc by flow/common/handoff_views.tcl from $source on $database, $corner corner, clock tree propagated"
  puts -nonewline $file $body
  close $file
  set references [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]*\}\]} $body]]
  puts [format "Constraints: wrote %s from %s, setup WNS %.3f ns, hold WNS %.3f ns at the %s corner, %d reference pins" \
    [file tail $sdc] $source $setup $hold $corner [llength $references]]
} else {
  # Read the functional constraints without their driving cells, so that the
  # view's arcs start at the pins
  set ::clock_tree_built 1
  rename set_driving_cell handoff_set_driving_cell
  proc set_driving_cell {args} {}
  read_sdc $::env(PROJECT_ROOT)/constraints/$design.func.sdc
  rename set_driving_cell {}
  rename handoff_set_driving_cell set_driving_cell
  set_propagated_clock [all_clocks]

  # Read the parasitics again, since set_load came after them
  read_spef $spef

  # Write the timing view of the one corner that this session has loaded
  set lib $out/${design}_$corner.lib
  set_clock_latency -source 0 [all_clocks]
  write_timing_model -scene $corner -library_name ${design}_$corner $lib

  # Declare the supply ports as supply pins. The timing model writes them as
  # signal inputs, which the abstract's supply pins would contradict.
  set file [open $lib]
  set text [read $file]
  close $file
  regexp {nom_voltage\s*:\s*([0-9.]+);} $text -> voltage
  set maps {}
  set supplies {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set type [$bterm getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set supply [$bterm getName]
    set signal "    pin(\"$supply\") \{\n      direction : input;\n      capacitance : 0.0000;\n    \}\n"
    if {[string first $signal $text] < 0} {
      utl::error FLW 965 "Hand-off views: $lib has no plain pin $supply to declare as a supply pin"
    }
    set role [expr {$type eq "POWER" ? "primary_power" : "primary_ground"}]
    set text [string map [list $signal "    pg_pin(\"$supply\") \{\n      voltage_name : $supply;\n      pg_type : $role;\n    \}\n"] $text]
    lappend maps [format "  voltage_map (%s, %s);" $supply [expr {$type eq "POWER" ? $voltage : "0.00"}]]
    lappend supplies $supply
  }
  if {![llength $maps]} {
    utl::error FLW 966 "Hand-off views: $design has no supply ports"
  }
  set at [string first "  nom_voltage" $text]
  set at [expr {[string first "\n" $text $at] + 1}]
  set text "[string range $text 0 [expr {$at - 1}]][join $maps "\n"]\n[string range $text $at end]"
  set file [open $lib w]
  puts -nonewline $file $text
  close $file
  puts "Views: wrote $lib from 6_final.odb and [file tail $spef], supply pins [join $supplies {, }]"
}
