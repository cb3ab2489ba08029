# Hand-off abstract and netlists

read_db $::env(HANDOFF_SOURCE)/6_final.odb
set name $::env(DESIGN_NAME)
set out $::env(HANDOFF_DIR)
set work $::env(RESULTS_DIR)
set block [ord::get_db_block]

# Write the abstract as OpenROAD gives it
set raw $work/$name.abstract.lef
write_abstract_lef -bloat_occupied_layers $raw

# Take the gate and diffusion areas of every cell pin from the cell LEFs.
# Several entries for one pin (one a layer) name the same gate, so the
# largest is kept. Only the OXIDE1 model is read, the one model these LEFs use.
set areas [dict create]
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  set file [open $lef]
  set macro ""
  set pin ""
  set model OXIDE1
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} {
      set pin ""
    } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> found] && $macro ne ""} {
      set pin $found
      set model OXIDE1
      dict set areas $macro $pin {gate 0.0 diff 0.0}
    } elseif {$pin eq ""} {
      continue
    } elseif {[regexp {^\s*ANTENNAMODEL\s+(\S+)} $line -> model]} {
    } elseif {[regexp {^\s*ANTENNAGATEAREA\s+([0-9.eE+-]+)} $line -> value] && $model eq "OXIDE1"} {
      dict set areas $macro $pin gate [expr {max([dict get $areas $macro $pin gate], $value)}]
    } elseif {[regexp {^\s*ANTENNADIFFAREA\s+([0-9.eE+-]+)} $line -> value]} {
      dict set areas $macro $pin diff [expr {max([dict get $areas $macro $pin diff], $value)}]
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> ended] && $ended eq $pin} {
      set pin ""
    }
  }
  close $file
}
puts "Antenna: [dict size $areas] macros read from [llength [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)]] cell LEFs"

# Sum the areas of the cell pins on each signal port's net
set port_areas [dict create]
set unknown {}
set counted 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set gate 0.0
  set diff 0.0
  set net [$bterm getNet]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      set key [list [$master getName] [[$iterm getMTerm] getName]]
      if {![dict exists $areas {*}$key]} {
        lappend unknown [join $key /]
        continue
      }
      set gate [expr {$gate + [dict get $areas {*}$key gate]}]
      set diff [expr {$diff + [dict get $areas {*}$key diff]}]
    }
  }
  dict set port_areas [$bterm getName] [list $gate $diff]
  incr counted
}
set unknown [lsort -unique $unknown]
if {[llength $unknown]} {
  utl::error FLW 961 "Antenna: [llength $unknown] cell pins have no entry in the cell LEFs, first [lrange $unknown 0 4]"
}

# Put the areas into each signal pin, ahead of its ports
set file [open $raw]
set text [split [read $file] "\n"]
close $file
set lef $out/$name.lef
set file [open $lef w]
set pin ""
set gate_pins 0
set diff_pins 0
foreach line $text {
  if {[regexp {^  PIN (\S+)$} $line -> pin]} {
    set pending [dict exists $port_areas $pin]
  } elseif {$pin ne "" && $pending && [regexp {^    PORT} $line]} {
    lassign [dict get $port_areas $pin] gate diff
    if {$diff > 0} {
      puts $file [format "    ANTENNADIFFAREA %.4f ;" $diff]
      incr diff_pins
    }
    if {$gate > 0} {
      puts $file "    ANTENNAMODEL OXIDE1 ;"
      puts $file [format "      ANTENNAGATEAREA %.4f ;" $gate]
      incr gate_pins
    }
    set pending 0
  }
  puts $file $line
}
close $file
if {$gate_pins + $diff_pins == 0} {
  utl::error FLW 962 "Antenna: no pin of $lef got an area"
}
puts "Antenna: $counted signal pins, $gate_pins with a gate area, $diff_pins with a diffusion area, in $lef"

# Write the netlist for timing without fill, tap and decap cells. Antenna
# diodes stay in, because the extracted SPEF names their pins.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set type [$master getType]
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        set signal 1
      }
    }
    if {$type in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* $type] || !$signal} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out/$name.v

# Write the netlist with supplies and every physical cell, for LVS
write_verilog -include_pwr_gnd $out/$name.pg.v

set kept 0
set removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $physical} {
    incr removed
  } else {
    incr kept
  }
}
puts "Netlists: $name.v holds $kept instances without the $removed of [join [lsort $physical] { }], $name.pg.v holds all [expr {$kept + $removed}]"
