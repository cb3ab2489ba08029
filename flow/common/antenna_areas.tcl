# Antenna areas of a block's ports

# Read the gate and diffusion areas of every cell pin from the cell LEFs.
# Several entries for one pin (one a layer) name the same gate, so the
# largest is kept. Only the OXIDE1 model is read, the one model these LEFs use.
proc cell_pin_areas {lefs} {
  set areas [dict create]
  foreach lef $lefs {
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
  puts "Antenna: [dict size $areas] macros read from [llength $lefs] cell LEFs"
  return $areas
}

# Sum the areas of the cell pins on each signal port's net
proc port_areas {block areas} {
  set result [dict create]
  set unknown {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set gate 0.0
    set diff 0.0
    set net [$bterm getNet]
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        set key [list [[$iterm getInst] getMaster] [[$iterm getMTerm] getName]]
        set key [list [[lindex $key 0] getName] [lindex $key 1]]
        if {![dict exists $areas {*}$key]} {
          lappend unknown [join $key /]
          continue
        }
        set gate [expr {$gate + [dict get $areas {*}$key gate]}]
        set diff [expr {$diff + [dict get $areas {*}$key diff]}]
      }
    }
    dict set result [$bterm getName] [list $gate $diff]
  }
  set unknown [lsort -unique $unknown]
  if {[llength $unknown]} {
    utl::error FLW 961 "Antenna: [llength $unknown] cell pins have no entry in the cell LEFs, first [lrange $unknown 0 4]"
  }
  return $result
}

# Write a port's areas, ahead of its first PORT statement
proc put_port_areas {file gate diff} {
  if {$diff > 0} {
    puts $file [format "    ANTENNADIFFAREA %.4f ;" $diff]
  }
  if {$gate > 0} {
    puts $file "    ANTENNAMODEL OXIDE1 ;"
    puts $file [format "      ANTENNAGATEAREA %.4f ;" $gate]
  }
}
