# Parasitics of the routed slice at one corner

# A session with several corners names the one to extract in
# ::tfe_parasitics_corner, and the file in ::tfe_parasitics_spef
if {[info exists ::tfe_parasitics_corner]} {
  set corner $::tfe_parasitics_corner
} else {
  set corner $::env(CORNERS)
  if {[llength $corner] != 1} {
    utl::error FLW 951 "Parasitics: load one corner a session, not '$corner'"
  }
}

# Restore the via resistances of the technology LEF, which the platform's
# wire model replaced in the database
set tech [ord::get_db_tech]
set file [open $::env(TECH_LEF)]
set layer ""
foreach line [split [read $file] "\n"] {
  if {[regexp {^\s*LAYER\s+(\S+)} $line -> name]} {
    set layer $name
  } elseif {$layer ne "" && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)} $line -> ohms]} {
    set found [$tech findLayer $layer]
    if {$found ne "NULL" && [$found getType] eq "CUT"} {
      $found setResistance $ohms
    }
  }
}
close $file

# Extract with the kit's rules, capacitance 12% up at the slow corner and
# 12% down at the fast one
set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set scale [dict get {slow 1.12 fast 0.88 typ 1.0} $corner]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
adjust_rc -cc_factor $scale -gndc_factor $scale
if {[info exists ::tfe_parasitics_spef]} {
  set spef $::tfe_parasitics_spef
  write_spef $spef
  read_spef -corner $corner $spef
} else {
  set spef $::env(RESULTS_DIR)/6_final_$corner.spef
  write_spef $spef
  read_spef $spef
}
