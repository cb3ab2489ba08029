# Boundary limits of a block's timing view

# Read the limits of every cell pin from Liberty files, in pF and ns. A bus
# member takes its own value, else its bus's, else the library default. The
# first library that holds a cell is the one kept, as when the design is linked.
proc boundary_cell_limits {files} {
  set cells [dict create]
  foreach path $files {
    if {![file readable $path]} {
      utl::error FLW 990 "Views: cannot read the Liberty file $path"
    }
    set file [open $path]
    set text [read $file]
    close $file
    regsub -all {/\*.*?\*/} $text {} text
    regsub -all {\\\n} $text { } text

    # Find the units of the file
    set capacitance_scale 1.0
    set time_scale 1.0
    if {[regexp {capacitive_load_unit\s*\(\s*([0-9.]+)\s*,\s*(\w+)\s*\)} $text -> count unit]} {
      set unit [string tolower $unit]
      if {![dict exists {pf 1.0 ff 0.001} $unit]} {
        utl::error FLW 991 "Views: unknown capacitance unit $unit in $path"
      }
      set capacitance_scale [expr {$count * [dict get {pf 1.0 ff 0.001} $unit]}]
    }
    if {[regexp {time_unit\s*:\s*"?([0-9.]+)\s*(\w+)"?} $text -> count unit]} {
      if {![dict exists {ns 1.0 ps 0.001} $unit]} {
        utl::error FLW 991 "Views: unknown time unit $unit in $path"
      }
      set time_scale [expr {$count * [dict get {ns 1.0 ps 0.001} $unit]}]
    }
    set scales [dict create max_capacitance $capacitance_scale max_transition $time_scale \
      default_max_capacitance $capacitance_scale default_max_transition $time_scale]

    # Walk the groups and keep the attributes of libraries, buses and pins
    set library [dict create]
    set types [dict create]
    set roles {}
    foreach token [regexp -all -inline {[^{};\n]*[{};\n]} $text] {
      set body [string trim [string range $token 0 end-1]]
      switch -- [string index $token end] {
        "\{" {
          set type ""
          set name ""
          regexp {^(\w+)\s*\((.*)\)$} $body -> type name
          set name [string trim $name "\" \t"]
          set parent [lindex $roles end]
          set role other
          if {$type eq "library" && $parent eq ""} {
            set role library
          } elseif {$type eq "cell" && $parent eq "library"} {
            set role cell
            set cell $name
            set pins [dict create]
            set buses [dict create]
          } elseif {$type eq "type" && $parent in {library cell}} {
            set role type
            set type_name $name
          } elseif {$type eq "bus" && $parent eq "cell"} {
            set role bus
            set bus $name
            dict set buses $bus [dict create]
          } elseif {$type eq "pin" && $parent in {cell bus}} {
            set role pin
            set members {}
            foreach item [split $name ,] {
              set item [string trim $item "\" \t"]
              if {[regexp {^(.*)\[(\d+):(\d+)\]$} $item -> base from to]} {
                set step [expr {$from <= $to ? 1 : -1}]
                for {set bit $from} {$bit != $to + $step} {incr bit $step} {
                  lappend members "$base\[$bit\]"
                }
              } else {
                lappend members $item
              }
            }
            foreach member $members {
              if {![dict exists $pins $member]} {
                dict set pins $member [dict create bus [expr {$parent eq "bus" ? $bus : ""}]]
              }
            }
          }
          lappend roles $role
        }
        "\}" {
          set role [lindex $roles end]
          set roles [lrange $roles 0 end-1]
          if {$role ne "cell" || [dict exists $cells $cell]} {
            continue
          }

          # Give the members of a bus without pin groups their own entries
          dict for {name attributes} $buses {
            if {[llength [dict filter $pins script {member entry} {expr {[dict get $entry bus] eq $name}}]]} {
              continue
            }
            if {![dict exists $attributes bus_type] || ![dict exists $types [dict get $attributes bus_type] bit_from]} {
              continue
            }
            set range [dict get $types [dict get $attributes bus_type]]
            set from [dict get $range bit_from]
            set to [dict get $range bit_to]
            set step [expr {$from <= $to ? 1 : -1}]
            for {set bit $from} {$bit != $to + $step} {incr bit $step} {
              dict set pins "$name\[$bit\]" [dict create bus $name]
            }
          }

          # Resolve each pin's limits from the pin, its bus and the library
          set resolved [dict create]
          dict for {pin attributes} $pins {
            set bus [dict get $attributes bus]
            set entry [dict create]
            foreach key {direction max_capacitance max_transition} {
              if {[dict exists $attributes $key]} {
                dict set entry $key [dict get $attributes $key]
              } elseif {$bus ne "" && [dict exists $buses $bus $key]} {
                dict set entry $key [dict get $buses $bus $key]
              } elseif {$key ne "direction" && [dict exists $library default_$key]} {
                dict set entry $key [dict get $library default_$key]
              }
            }
            dict set resolved $pin $entry
          }
          dict set cells $cell $resolved
        }
        default {
          if {![regexp {^(\w+)\s*:\s*"?([^"]*?)"?$} $body -> attribute value]} {
            continue
          }
          set role [lindex $roles end]
          if {[dict exists $scales $attribute]} {
            if {![string is double -strict $value]} {
              utl::error FLW 992 "Views: $attribute '$value' in $path is not a number"
            }
            set value [expr {$value * [dict get $scales $attribute]}]
          }
          if {$role eq "library" && $attribute in {default_max_capacitance default_max_transition}} {
            dict set library $attribute $value
          } elseif {$role eq "type" && $attribute in {bit_from bit_to}} {
            dict set types $type_name $attribute $value
          } elseif {$role eq "bus" && $attribute in {direction max_capacitance max_transition bus_type}} {
            dict set buses $bus $attribute $value
          } elseif {$role eq "pin" && $attribute in {direction max_capacitance max_transition}} {
            foreach member $members {
              dict set pins $member $attribute $value
            }
          }
        }
      }
    }
  }
  return $cells
}

# Give the pins of the timing view LIB, written in this session for CORNER,
# the limits of the cells at the block's boundary. An output takes the
# max_capacitance of the cell pin that drives its port, and an input the
# smallest max_transition of the cell pins that its port drives. LIBRARIES
# defaults to the Liberty files that read_liberty.tcl reads for CORNER.
proc boundary_limits {view corner {libraries {}}} {
  if {![llength $libraries]} {
    set key [string toupper $corner]_LIB_FILES
    if {![info exists ::env($key)] || ![llength $::env($key)]} {
      utl::error FLW 993 "Views: $key names no Liberty files for the $corner corner"
    }
    set libraries $::env($key)
  }
  set cells [boundary_cell_limits $libraries]

  # Take each port's limit from the cell pins on its net
  set limits [dict create]
  set missing {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getSigType] in {POWER GROUND} || $net eq "NULL"} {
      continue
    }
    set port [$bterm getName]
    set direction [$bterm getIoType]
    if {$direction ni {INPUT OUTPUT}} {
      lappend missing "$port ($direction)"
      continue
    }
    set key [expr {$direction eq "OUTPUT" ? "max_capacitance" : "max_transition"}]
    set values {}
    set unknown {}
    foreach iterm [$net getITerms] {
      if {$direction eq "OUTPUT" ? ![$iterm isOutputSignal] : ![$iterm isInputSignal]} {
        continue
      }
      set cell [[[$iterm getInst] getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[dict exists $cells $cell $pin $key]} {
        lappend values [dict get $cells $cell $pin $key]
      } elseif {![dict exists $cells $cell]} {
        lappend unknown "$cell is in no Liberty file"
      } else {
        lappend unknown "$cell/$pin has no $key"
      }
    }
    if {[llength $unknown]} {
      lappend missing "$port ([lindex $unknown 0])"
    } elseif {![llength $values]} {
      lappend missing "$port (no cell pin on net [$net getName])"
    } else {
      dict set limits $port [list $key [tcl::mathfunc::min {*}$values]]
    }
  }
  if {[llength $missing]} {
    utl::error FLW 994 "Views: [llength $missing] ports of $view have no limit at the $corner corner, first [join [lrange $missing 0 4] {, }]"
  }

  # Find the view's pins, where each limit goes and the last load index of
  # each pin's tables
  set file [open $view]
  set text [read $file]
  close $file
  if {![regexp {capacitive_load_unit\s*\(\s*1\s*,\s*pf\s*\)} [string tolower $text]] ||
      ![regexp {time_unit\s*:\s*"1ns"} $text]} {
    utl::error FLW 995 "Views: $view is not in pF and ns"
  }
  set lines [split [string trimright $text "\n"] "\n"]
  set templates [dict create]
  set places [dict create]
  set earlier [dict create]
  set loads [dict create]
  set roles {}
  set index 0
  foreach line $lines {
    incr index
    if {[regexp {^(\s*)(\w+)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{\s*$} $line -> indent type name]} {
      set parent [lindex $roles end]
      set role other
      if {$type eq "lu_table_template" && $parent eq "library"} {
        set role template
        set template $name
      } elseif {$type eq "library" && $parent eq ""} {
        set role library
      } elseif {$type eq "cell" && $parent eq "library"} {
        set role cell
      } elseif {$type eq "bus" && $parent eq "cell"} {
        set role bus
      } elseif {$type eq "pin" && $parent in {cell bus}} {
        set role pin
        if {[dict exists $places $name]} {
          utl::error FLW 996 "Views: $view has pin $name twice"
        }
        set pin $name
        dict set places $pin [list $index "$indent  "]
      } elseif {$parent eq "timing" && $name ne ""} {
        set role table
        set table [dict create template $name]
      } elseif {$type eq "timing" && $parent eq "pin"} {
        set role timing
      }
      lappend roles $role
    } elseif {[regexp {^\s*\}\s*$} $line]} {
      set role [lindex $roles end]
      set roles [lrange $roles 0 end-1]
      set template_name [expr {$role eq "table" ? [dict get $table template] : ""}]
      if {$role eq "table" && [dict exists $templates $template_name load]} {
        set axis index_[dict get $templates $template_name load]
        if {[dict exists $table $axis]} {
          set last [lindex [dict get $table $axis] end]
        } else {
          set last [lindex [dict get $templates $template_name $axis] end]
        }
        if {![dict exists $loads $pin] || $last < [dict get $loads $pin]} {
          dict set loads $pin $last
        }
      }
    } elseif {[string first "\{" $line] >= 0 || [string first "\}" $line] >= 0} {
      utl::error FLW 997 "Views: cannot parse line $index of $view: [string trim $line]"
    } elseif {[lindex $roles end] eq "template" && [regexp {^\s*variable_(\d)\s*:\s*total_output_net_capacitance\s*;} $line -> axis]} {
      dict set templates $template load $axis
    } elseif {[lindex $roles end] in {template table} && [regexp {^\s*(index_\d)\s*\(\s*"([^"]*)"\s*\)} $line -> axis values]} {
      set values [lmap value [split $values ,] {string trim $value}]
      if {[lindex $roles end] eq "template"} {
        dict set templates $template $axis $values
      } else {
        dict set table $axis $values
      }
    } elseif {[lindex $roles end] eq "pin" && [regexp {^\s*capacitance\s*:} $line]} {
      dict set places $pin [list $index [lindex [dict get $places $pin] 1]]
    } elseif {[lindex $roles end] eq "pin" && [regexp {^\s*max_(capacitance|transition)\s*:} $line]} {
      dict set earlier $pin [expr {$index - 1}]
    }
  }

  # Put each limit after its pin's capacitance, or in place of the one that
  # an earlier call wrote. A driver that allows more than the view's tables
  # reach is held to their last load index, so the top never times a port
  # beyond its tables, and the pin says so.
  set inserts {}
  set outputs {}
  set inputs {}
  set held 0
  dict for {port limit} $limits {
    if {![dict exists $places $port]} {
      utl::error FLW 998 "Views: port $port has no pin in $view"
    }
    lassign $limit key value
    lassign [dict get $places $port] at indent
    set note ""
    if {$key eq "max_capacitance"} {
      if {[dict exists $loads $port] && [dict get $loads $port] < $value} {
        set note [format " /* last load index of the tables, the driver allows %.4f */" $value]
        set value [dict get $loads $port]
        incr held
      }
      lappend outputs $value
    } else {
      lappend inputs $value
    }
    set entry [format "%s%s : %.4f;%s" $indent $key $value $note]
    if {[dict exists $earlier $port]} {
      lset lines [dict get $earlier $port] $entry
    } else {
      lappend inserts [list $at $entry]
    }
  }
  foreach insert [lsort -integer -decreasing -index 0 $inserts] {
    set lines [linsert $lines [lindex $insert 0] [lindex $insert 1]]
  }
  if {![llength $outputs] || ![llength $inputs]} {
    utl::error FLW 999 "Views: $view got limits on [llength $outputs] outputs and [llength $inputs] inputs"
  }
  set file [open $view w]
  puts $file [join $lines "\n"]
  close $file
  if {$held} {
    puts "Views: $held outputs held to the last load index of their tables"
  }
  puts [format "Views: boundary limits on %d outputs (max_capacitance %.4f to %.4f pF) and %d inputs (max_transition %.4f to %.4f ns)" \
    [llength $outputs] [tcl::mathfunc::min {*}$outputs] [tcl::mathfunc::max {*}$outputs] \
    [llength $inputs] [tcl::mathfunc::min {*}$inputs] [tcl::mathfunc::max {*}$inputs]]
}
