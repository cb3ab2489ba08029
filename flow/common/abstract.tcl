# Hardened views of a placed level

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage $::env(ABSTRACT_SOURCE)
read_db $::env(RESULTS_DIR)/$stage.odb
read_sdc $::env(RESULTS_DIR)/$stage.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Write the timing view of the one corner that this session has loaded
set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  utl::error FLW 931 "Abstract: load one corner a session, not '$corner'"
}
set views $::env(RESULTS_DIR)/placed
file mkdir $views
set lib $views/$::env(DESIGN_NAME)_$corner.lib
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner $lib

# Drop the clock insertion from a view taken before the tree is built. It is
# the delay of the unbuffered clock net (several ns), and the top would
# subtract it from every clock-to-output arc of the slice.
if {[scan $stage %d] < 4} {
  set file [open $lib]
  set lines [split [read $file] "\n"]
  close $file
  set kept {}
  set group {}
  set depth 0
  foreach line $lines {
    if {$depth == 0 && [regexp {^\s*timing\(\)\s*\{} $line]} {
      set group [list $line]
      set depth 1
      continue
    }
    if {$depth > 0} {
      lappend group $line
      incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
      if {$depth == 0 && ![regexp {clock_tree_path} [join $group]]} {
        lappend kept {*}$group
      }
      continue
    }
    lappend kept $line
  }
  set file [open $lib w]
  puts -nonewline $file [join $kept "\n"]
  close $file
  puts "Abstract: dropped the clock insertion of $stage from $lib"
}

write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef
puts "Abstract: wrote $lib and $views/$::env(DESIGN_NAME).lef"
