# Clock trunks routed ahead of the other nets

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
source $::env(TFE_FLOW)/generated/rules.tcl
source $::env(TFE_FLOW)/common/cts_trunks.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set pass $::env(TFE_TRUNK_PASS)

# The detailed router has no layer range for a net, and its cost for leaving
# a net's guides is small, so a short hop between two tree cells took Metal2
# or Metal3 however the guides ran. The trunks are routed here on their own,
# with Metal2 and Metal3 blocked outside windows at their pins, and their
# wires are then written as FIXED, which the router neither rips up nor
# clears while it takes the rest.
# The router reads a design once a session, so each pass has a session of
# its own. The first routes every trunk. A trunk can still run through the
# window of another trunk's pin, such as a clock gate's input beside its
# output, so later passes route those trunks again, a few at a time with no
# windows near each other, with only their own windows open and the others'
# wires fixed.

# Set the guides of nets aside, since the router routes only nets with guides
proc set_guides_aside {nets} {
  set aside {}
  foreach net $nets {
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    }
    $net clearGuides
    lappend aside [list $net $guides]
  }
  return $aside
}

proc restore_guides {aside} {
  foreach entry $aside {
    lassign $entry net guides
    foreach guide $guides {
      lassign $guide layer via_layer x0 y0 x1 y1 congested jumper to_term
      set restored [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
      $restored setIsJumper $jumper
      $restored setIsConnectedToTerm $to_term
    }
  }
}

# Block Metal2 and Metal3 outside the windows of the given nets' pins. Each
# window is opened by the wider of the two layers' spacings: the router keeps
# that spacing to a blockage, so every shape it puts in an opening stays
# within the window. A port's pin lies on the die's edge, where its via
# stack's pads can't turn, so its window is opened a further 0.6 um.
proc block_outside_windows {block nets} {
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set spacing [expr {max([[$tech findLayer Metal2] getSpacing], [[$tech findLayer Metal3] getSpacing])}]
  set port_opening [expr {round(0.6 * $dbu)}]
  set die [$block getDieArea]
  set windows {}
  foreach net $nets {
    set index 0
    foreach window [trunk_windows $net] {
      set grow [expr {$spacing + ($index >= [llength [$net getITerms]] ? $port_opening : 0)}]
      incr index
      lassign $window x0 y0 x1 y1
      lappend windows [list [expr {max($x0 - $grow, [$die xMin])}] [expr {max($y0 - $grow, [$die yMin])}] \
        [expr {min($x1 + $grow, [$die xMax])}] [expr {min($y1 + $grow, [$die yMax])}]]
    }
  }

  # Cut the die into bands at every window edge, and block each band outside
  # the windows that span it
  set edges [list [$die yMin] [$die yMax]]
  foreach window $windows {
    lappend edges [lindex $window 1] [lindex $window 3]
  }
  set edges [lsort -integer -unique $edges]
  set windows [lsort -integer -index 1 $windows]
  set bands {}
  for {set index 1} {$index < [llength $edges]} {incr index} {
    set y0 [lindex $edges [expr {$index - 1}]]
    set y1 [lindex $edges $index]
    set spans {}
    foreach window $windows {
      lassign $window wx0 wy0 wx1 wy1
      if {$wy0 >= $y1} {
        break
      }
      if {$wy1 >= $y1} {
        lappend spans [list $wx0 $wx1]
      }
    }
    set x [$die xMin]
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span sx0 sx1
      if {$sx0 > $x} {
        lappend bands [list $x $y0 $sx0 $y1]
      }
      set x [expr {max($x, $sx1)}]
    }
    if {$x < [$die xMax]} {
      lappend bands [list $x $y0 [$die xMax] $y1]
    }
  }
  # Block the gap between two windows of one net whose openings meet, so that
  # no wire runs from one pin's window to the other's on Metal2 or Metal3
  foreach net $nets {
    set own [trunk_windows $net]
    for {set i 0} {$i < [llength $own]} {incr i} {
      for {set j 0} {$j < [llength $own]} {incr j} {
        lassign [lindex $own $i] ax0 ay0 ax1 ay1
        lassign [lindex $own $j] bx0 by0 bx1 by1
        set x_gap [expr {$ax1 < $bx0 && $bx0 - $ax1 < 2 * $spacing}]
        set y_gap [expr {$ay1 < $by0 && $by0 - $ay1 < 2 * $spacing}]
        set x_meet [expr {$ax0 - 2 * $spacing < $bx1 && $bx0 - 2 * $spacing < $ax1}]
        set y_meet [expr {$ay0 - 2 * $spacing < $by1 && $by0 - 2 * $spacing < $ay1}]
        if {$x_gap && $y_gap} {
          lappend bands [list $ax1 $ay1 $bx0 $by0]
        } elseif {$x_gap && $y_meet} {
          lappend bands [list $ax1 [expr {max($ay0, $by0) - $spacing}] $bx0 [expr {min($ay1, $by1) + $spacing}]]
        } elseif {$y_gap && $x_meet} {
          lappend bands [list [expr {max($ax0, $bx0) - $spacing}] $ay1 [expr {min($ax1, $bx1) + $spacing}] $by0]
        }
      }
    }
  }

  set blockages {}
  foreach name {Metal2 Metal3} {
    set layer [$tech findLayer $name]
    foreach band $bands {
      lappend blockages [odb::dbObstruction_create $block $layer {*}$band]
    }
  }
  puts [format "Clock trunks: %d pin windows opened by %.2f um, %d blockages on Metal2 and Metal3" \
    [llength $windows] [expr {double($spacing) / $dbu}] [llength $blockages]]
  return $blockages
}

# Route what has guides, and count the router's remaining violations
proc route_with_report {name} {
  set report $::env(REPORTS_DIR)/$name.rpt
  file delete $report
  detailed_route -output_drc $report -output_maze $::env(RESULTS_DIR)/maze_trunks.log -verbose 1
  set violations {}
  if {[file exists $report]} {
    set stream [open $report]
    set text [read $stream]
    close $stream
    foreach {match names x0 y0 x1 y1} [regexp -all -inline \
        {srcs:([^\n]*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $text] {
      lappend violations [list [regexp -all -inline {net:(\S+)} $names] $x0 $y0 $x1 $y1]
    }
    if {[llength $violations] != [regexp -all -line {^\s*violation type:} $text]} {
      utl::error FLW 959 "Clock trunks: can't read every violation in $report"
    }
  }
  return $violations
}

# Trunks whose wire comes within a micron of a box given in microns
proc trunks_near {nets x0 y0 x1 y1} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set near {}
  lassign [lmap value [list [expr {$x0 - 1}] [expr {$y0 - 1}] [expr {$x1 + 1}] [expr {$y1 + 1}]] {expr {round($value * $dbu)}}] bx0 by0 bx1 by1
  foreach net $nets {
    foreach shape [wire_shapes $net] {
      lassign [lindex $shape 2] sx0 sy0 sx1 sy1
      if {$sx0 < $bx1 && $bx0 < $sx1 && $sy0 < $by1 && $by0 < $sy1} {
        lappend near $net
        break
      }
    }
  }
  return $near
}

# Write a net's wire again as FIXED, which the router neither rips up nor
# clears when it writes its result. The wire is read back from a DEF, since
# the wire decoder's Tcl binding can't return the patches' boxes.
proc fix_wires {block nets} {
  set tech [ord::get_db_tech]
  set names [dict create]
  foreach net $nets {
    dict set names [$net getName] $net
  }
  set def_file $::env(RESULTS_DIR)/5_1_trunks.def
  write_def $def_file
  set stream [open $def_file]
  set text [read $stream]
  close $stream
  file delete $def_file
  set text [string range $text [string first "\nNETS " $text] end]
  set fixed 0
  foreach net_text [lrange [split [string map [list "\n    - " "\x01"] $text] "\x01"] 1 end] {
    set name [lindex [split $net_text " "] 0]
    if {![dict exists $names $name]} {
      continue
    }
    set net [dict get $names $name]
    set start [string first "+ ROUTED " $net_text]
    set stop [string last ";" $net_text]
    if {$start < 0 || $stop < $start} {
      utl::error FLW 951 "Clock trunks: no routing for $name in the DEF"
    }
    set before [llength [wire_shapes $net]]
    set rule [$net getNonDefaultRule]
    odb::dbWire_destroy [$net getWire]
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    set routing [string range $net_text [expr {$start + 9}] [expr {$stop - 1}]]
    foreach statement [split [regsub -all {\s+NEW\s+} $routing "\x01"] "\x01"] {
      set tokens [regexp -all -inline {\S+} $statement]
      set layer [$tech findLayer [lindex $tokens 0]]
      set tokens [lrange $tokens 1 end]
      if {[lindex $tokens 0] eq "TAPER" || $rule eq "NULL"} {
        $encoder newPath $layer FIXED
      } else {
        $encoder newPath $layer FIXED [$rule getLayerRule $layer]
      }
      if {[lindex $tokens 0] eq "TAPER"} {
        set tokens [lrange $tokens 1 end]
      }
      set x ""
      set y ""
      while {[llength $tokens]} {
        set token [lindex $tokens 0]
        if {$token eq "("} {
          set close [lsearch -exact $tokens ")"]
          lassign [lrange $tokens 1 [expr {$close - 1}]] px py ext
          set tokens [lrange $tokens [expr {$close + 1}] end]
          if {$px ne "*"} {
            set x $px
          }
          if {$py ne "*"} {
            set y $py
          }
          if {$ext eq ""} {
            $encoder addPoint $x $y
          } else {
            $encoder addPoint $x $y $ext
          }
        } elseif {$token eq "RECT"} {
          $encoder addRect {*}[lrange $tokens 2 5]
          set tokens [lrange $tokens 7 end]
        } else {
          set via [$tech findVia $token]
          if {$via ne "NULL"} {
            $encoder addTechVia $via
          } else {
            set via [$block findVia $token]
            if {$via eq "NULL"} {
              utl::error FLW 952 "Clock trunks: unknown via $token on $name"
            }
            $encoder addVia $via
          }
          set tokens [lrange $tokens 1 end]
        }
      }
    }
    $encoder end
    $net setWireOrdered 0
    if {[llength [wire_shapes $net]] != $before} {
      utl::error FLW 953 "Clock trunks: $name had $before shapes and has [llength [wire_shapes $net]] once written again"
    }
    incr fixed
  }
  if {$fixed != [llength $nets]} {
    utl::error FLW 954 "Clock trunks: $fixed of [llength $nets] trunk wires written again"
  }
}

# Boxes of the patches (min-area rectangles) of the given nets' wires, as
# {layer xmin ymin xmax ymax}, read from a DEF, since the wire decoder's Tcl
# binding can't return them
proc patch_boxes {nets} {
  set names [dict create]
  foreach net $nets {
    dict set names [$net getName] 1
  }
  set def_file $::env(RESULTS_DIR)/5_1_trunks.def
  write_def $def_file
  set stream [open $def_file]
  set text [read $stream]
  close $stream
  file delete $def_file
  set text [string range $text [string first "\nNETS " $text] end]
  set boxes {}
  foreach net_text [lrange [split [string map [list "\n    - " "\x01"] $text] "\x01"] 1 end] {
    if {![dict exists $names [lindex [split $net_text " "] 0]] || [string first "RECT" $net_text] < 0} {
      continue
    }
    foreach statement [split [regsub -all {\s+NEW\s+} $net_text "\x01"] "\x01"] {
      if {![regexp {(\S+)(?:\s+TAPER)?\s+\(\s*(-?\d+)\s+(-?\d+)[^)]*\)\s+RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)} \
          $statement match layer x y dx1 dy1 dx2 dy2]} {
        continue
      }
      lappend boxes [list $layer [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}]]
    }
  }
  return $boxes
}

# Block the wires of the trunks routed in earlier passes on Metal2 to Metal5.
# The router did not keep clear of their fixed wires in a later session
# (top-route-4: a Metal4 short between two trunks), while it keeps clear of
# blockages.
proc block_routed_trunks {block nets} {
  set tech [ord::get_db_tech]
  set layers {Metal2 Metal3 Metal4 Metal5}
  set blockages {}
  set boxes [patch_boxes $nets]
  foreach net $nets {
    foreach shape [wire_shapes $net] {
      lassign $shape layer length box
      lappend boxes [list $layer {*}$box]
    }
  }
  foreach box $boxes {
    lassign $box name x0 y0 x1 y1
    if {$name in $layers} {
      lappend blockages [odb::dbObstruction_create $block [$tech findLayer $name] $x0 $y0 $x1 $y1]
    }
  }
  puts "Clock trunks: [llength $blockages] blockages over the wires of [llength $nets] routed trunks"
  return $blockages
}

# Find the pairs of trunk nets whose wires overlap on a layer, binning the
# boxes on a coarse grid, and return the nets involved
proc trunk_shorts {nets} {
  set bin 20000
  set boxes [dict create]
  foreach net $nets {
    foreach shape [wire_shapes $net] {
      lassign $shape layer length box
      lassign $box x0 y0 x1 y1
      for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
        for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
          dict lappend boxes "$layer $bx $by" [list $net $x0 $y0 $x1 $y1]
        }
      }
    }
  }
  set shorted [dict create]
  dict for {key entries} $boxes {
    set count [llength $entries]
    for {set i 0} {$i < $count} {incr i} {
      lassign [lindex $entries $i] net_a ax0 ay0 ax1 ay1
      for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
        lassign [lindex $entries $j] net_b bx0 by0 bx1 by1
        if {$net_a ne $net_b && $ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1} {
          if {![dict exists $shorted "$net_a $net_b"]} {
            puts "Clock trunks: [$net_a getName] and [$net_b getName] overlap on [lindex $key 0] at [expr {double($bx0) / 1000}], [expr {double($by0) / 1000}]"
          }
          dict set shorted "$net_a $net_b" 1
        }
      }
    }
  }
  set found {}
  foreach pair [dict keys $shorted] {
    lappend found {*}$pair
  }
  return [lsort -unique $found]
}

# Find the trunk nets, and the other signal nets
set trunks {}
set trunk_names [dict create]
foreach entry [clock_net_loads] {
  lassign $entry net passing sinks
  if {[llength $passing]} {
    lappend trunks $net
    dict set trunk_names [$net getName] 1
  }
}
set others {}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $trunk_names [$net getName]]} {
    lappend others $net
  }
}

# Check whether two lists of boxes overlap anywhere, with some room between
proc windows_meet {first second room} {
  foreach a $first {
    lassign $a ax0 ay0 ax1 ay1
    foreach b $second {
      lassign $b bx0 by0 bx1 by1
      if {$ax0 - $room < $bx1 && $bx0 - $room < $ax1 && $ay0 - $room < $by1 && $by0 - $room < $ay1} {
        return 1
      }
    }
  }
  return 0
}

# Stop at once when an earlier pass has routed and fixed every trunk
proc wire_fixed {net} {
  if {[$net getWire] eq "NULL"} {
    return 0
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  $decoder next
  set fixed [expr {[$decoder getWireType] eq "FIXED"}]
  $decoder -delete
  return $fixed
}
if {$pass > 1 && [llength [lmap net $trunks {expr {[wire_fixed $net] ? [continue] : $net}}]] == 0} {
  puts "Clock trunks, pass $pass: every trunk is routed and fixed already"
  exit
}

# Move the diodes that the antenna repair after global routing left within
# a pin-dense cell's padding now, since a diode on a trunk can't move once the
# trunk's wire is fixed
if {$pass == 1} {
  source $::env(TFE_FLOW)/common/padding.tcl
  source $::env(TFE_FLOW)/common/diodes.tcl
  set padding [expr {round($rule(padding_sites) * $rule(site_width) * $dbu)}]
  set crowding [crowding_diodes $block $padding $rule(padded_masters)]
  puts "Clock trunks, pass $pass: [dict size $crowding] diodes within a pin-dense cell's padding to move first"
  if {[dict size $crowding]} {
    legalize_alone $block $crowding
  }
}

# Pick the nets to route in this pass: every trunk in the first, and in each
# later one as many of those still unrouted as have no window near another's
set unrouted_trunks [lmap net $trunks {expr {[$net getWire] eq "NULL" ? $net : [continue]}}]
if {$pass == 1} {
  set routing $trunks
} else {
  set room [expr {round(1.0 * $dbu)}]
  set routing {}
  set taken {}
  foreach net $unrouted_trunks {
    set windows [trunk_windows $net]
    if {![windows_meet $windows $taken $room]} {
      lappend routing $net
      lappend taken {*}$windows
    }
  }
}
set routed [lmap net $trunks {expr {$net in $unrouted_trunks || $net in $routing ? [continue] : $net}}]
set waiting [lmap net $unrouted_trunks {expr {$net in $routing ? [continue] : $net}}]
if {$pass == 1} {
  set routed {}
  set waiting {}
}
puts "Clock trunks, pass $pass: [llength $routing] trunk nets to route, [llength $routed] routed already"

if {[llength $routing]} {
  # Hold the other nets and the waiting trunks back. The routed trunks keep
  # their guides, without which the router doesn't see their wires, and their
  # wires are fixed, which the router neither rips up nor clears.
  set aside [set_guides_aside [concat $others $waiting]]
  set blockages [block_outside_windows $block $routing]
  lappend blockages {*}[block_routed_trunks $block $routed]
  set violations [route_with_report 5_1_trunks_$pass]

  # Judge the routed trunks
  set strays {}
  set unrouted 0
  set retry {}
  foreach net $routing {
    if {[$net getWire] eq "NULL"} {
      incr unrouted
      continue
    }
    set found [trunk_strays $net]
    if {[llength $found]} {
      lappend strays {*}$found
      lappend retry $net
    }
  }
  set antennas [check_antennas -report_file $::env(REPORTS_DIR)/5_1_trunks_antennas_$pass.log]
  puts "Clock trunks, pass $pass: $unrouted unrouted, [llength $retry] nets with [llength $strays] shapes off the trunk layers, [llength $violations] routing violations, $antennas antenna violations"
  foreach stray [lrange $strays 0 9] {
    puts "Clock trunks, pass $pass: off the trunk layers: $stray"
  }
  if {$unrouted || $antennas || ($pass == 1 && [llength $violations])} {
    utl::error FLW 946 "Clock trunks: routing on the trunk layers failed in pass $pass[expr {[llength $strays] ? ": [lrange $strays 0 4]" : ""}]"
  }

  # Where a trunk of this pass can't keep clear of a trunk routed before,
  # clear both, so that the next pass routes them together
  foreach violation $violations {
    lassign $violation names x0 y0 x1 y1
    foreach net [concat [lmap name $names {$block findNet [lindex $name 1]}] [trunks_near $routed $x0 $y0 $x1 $y1]] {
      if {$net ne "NULL" && $net ni $retry} {
        lappend retry $net
      }
    }
  }

  # Clear the trunks that strayed, for the next pass
  foreach net $retry {
    odb::dbWire_destroy [$net getWire]
  }

  # Free the blockages and the other nets
  foreach blockage $blockages {
    odb::dbObstruction_destroy $blockage
  }
  restore_guides $aside
  fix_wires $block [lmap net $routing {expr {$net in $retry ? [continue] : $net}}]

  # Clear both trunks of any pair whose wires overlap, for the next pass
  set shorted [trunk_shorts [lmap net $trunks {expr {[$net getWire] eq "NULL" ? [continue] : $net}}]]
  foreach net $shorted {
    odb::dbWire_destroy [$net getWire]
  }
  puts "Clock trunks, pass $pass: [llength $shorted] trunk nets in overlapping pairs cleared"
}

# Stop when trunks are still unrouted after the last pass
set remaining [lmap net $trunks {expr {[$net getWire] eq "NULL" ? $net : [continue]}}]
if {![llength $remaining]} {
  puts "Clock trunks, pass $pass: [llength $trunks] trunk nets routed with fixed wires"
} elseif {$pass >= $::env(TFE_TRUNK_PASSES)} {
  utl::error FLW 956 "Clock trunks: [llength $remaining] trunk nets still unrouted after pass $pass"
} else {
  puts "Clock trunks, pass $pass: [llength $remaining] trunk nets left for the next pass"
}
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
