# Placement gate for continuous integration

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(TFE_STAGE).odb

set block [ord::get_db_block]
set failures 0

proc gate {name ok detail} {
  puts [format "%s %s: %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr ::failures
  }
}

# Constraints of the mode, as sign-off reads them; a name that matches
# nothing shows as an STA warning that the make recipe turns into a failure
set sdc $::env(PROJECT_ROOT)/constraints/$::env(DESIGN_NAME).$::env(TFE_MODE).sdc
read_sdc $sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Unclocked registers and loops must be clean in every mode. An endpoint may
# be left untimed in one mode if the other times it (the first register of a
# chain shifts only in shift mode), so the make recipe compares the two lists.
# An unused spare flop's clock pin is tied low on purpose, so a spare is left
# out of the unclocked registers only while a tie cell holds its clock. A
# spare that an ECO has put to use is checked like any other register.
proc tied_spare {pin} {
  if {![string match spare_* [get_full_name $pin]]} {
    return 0
  }
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    if {[get_property [get_cells -of_objects $driver] ref_name] eq "sg13g2_tielo"} {
      return 1
    }
  }
  return 0
}

set unclocked {}
foreach pin [all_registers -clock_pins] {
  if {![llength [get_property $pin clocks]] && ![tied_spare $pin]} {
    lappend unclocked [get_full_name $pin]
  }
}
set clean [expr {[check_setup -verbose -loops] && ![llength $unclocked]}]
gate "clocks/$::env(TFE_MODE)" $clean \
  "[llength $unclocked] unclocked registers besides the spares[expr {[llength $unclocked] ? " ([lrange $unclocked 0 4])" : ""}], and loops under $sdc"
set untimed $::env(REPORTS_DIR)/$::env(TFE_STAGE)_$::env(TFE_MODE)_unconstrained.txt
check_setup -verbose -unconstrained_endpoints > $untimed

# Macros: fixed, inside the core, on the manufacturing grid, apart
set core [$block getCoreArea]
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set macros {}
set bad {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set box [$inst getBBox]
  lassign [$inst getLocation] x y
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend bad "[$inst getName] is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend bad "[$inst getName] leaves the core"
  }
  if {$grid > 0 && ($x % $grid || $y % $grid)} {
    lappend bad "[$inst getName] is off the manufacturing grid"
  }
}
foreach first $macros {
  foreach second $macros {
    set p [$first getBBox]
    set q [$second getBBox]
    if {[$first getId] < [$second getId]
        && min([$p xMax], [$q xMax]) > max([$p xMin], [$q xMin])
        && min([$p yMax], [$q yMax]) > max([$p yMin], [$q yMin])} {
      lappend bad "[$first getName] overlaps [$second getName]"
    }
  }
}
gate macros [expr {[llength $bad] == 0}] "[llength $macros] macros[expr {[llength $bad] ? ": [join $bad {; }]" : ""}]"

# Supplies: every supply pin on VDD or VSS, and each grid in one piece
set open {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND}} {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getName] ni {VDD VSS}} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
gate supply_pins [expr {[llength $open] == 0}] "[llength $open] supply pins off VDD and VSS[expr {[llength $open] ? ": [lrange $open 0 4]" : ""}]"
foreach net {VDD VSS} {
  gate grid/$net [check_power_grid -net $net -floorplanning] "shapes of $net connected"
}

if {$failures} {
  puts "CI check: $failures failed"
  exit 1
}
puts "CI check: all passed in $::env(TFE_MODE) mode"
