# Scan chain stitching

source $::env(TFE_LEVEL)/settings.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Follow a clock pin back through clock gates and buffers to its port
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set next ""
    foreach pin {CLK A} {
      set input [$inst findITerm $pin]
      if {$input ne "NULL"} {
        set next $input
        break
      }
    }
    if {$next eq ""} {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}

proc net_of {block iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A chain that ends on a synchronizer's first stage would drive scan_out from a
# register that samples another clock, so swap the nearest other register to
# the end
proc safe_end {chain} {
  set last [expr {[llength $chain] - 1}]
  set index $last
  while {$index >= 0 && [regexp {(^|[./])stage1(_reg)?([$/.\[]|$)} [[lindex $chain $index] getName]]} {
    incr index -1
  }
  if {$index < 0} {
    utl::error FLW 913 "Scan: a chain of synchronizer first stages only"
  }
  return [lreplace $chain $index $last {*}[lrange $chain $index+1 $last] [lindex $chain $index]]
}

# Group the scan registers by the clock port that reaches them
set groups [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL"} {
    continue
  }
  dict lappend groups [clock_port [$inst findITerm CLK]] $inst
}

set scan_en [$block findBTerm scan_en]
set enable [$scan_en getNet]
if {$enable eq "NULL"} {
  set enable [odb::dbNet_create $block scan_en]
  $scan_en connect $enable
}

dict for {clock registers} $groups {
  if {![dict exists $scan(chains) $clock]} {
    utl::error FLW 911 "Scan: [llength $registers] registers on clock '$clock' have no chain"
  }
  set bits [dict get $scan(chains) $clock]
  set count [llength $registers]
  set chains [llength $bits]
  if {$count > $chains * $scan(max_length)} {
    utl::error FLW 912 "Scan: $count registers on $clock do not fit $chains chains of $scan(max_length)"
  }

  # Take the chains' scan_in pins from west to east
  set ordered {}
  foreach bit $bits {
    set pin [$block findBTerm "scan_in\[$bit\]"]
    lassign [$pin getFirstPinLocation] ok x y
    lappend ordered [list $bit $x]
  }
  set ordered [lsort -integer -index 1 $ordered]

  # Cut the registers into strips from west to east, one strip a chain
  set by_x [lsort -integer -index 1 [lmap inst $registers {list $inst [lindex [centre $inst] 0]}]]
  for {set index 0} {$index < $chains} {incr index} {
    set first [expr {$index * $count / $chains}]
    set last [expr {($index + 1) * $count / $chains - 1}]
    set strip [lmap pair [lrange $by_x $first $last] {lindex $pair 0}]

    # Run down the west half of the strip and back up the east half
    set half [expr {[llength $strip] / 2}]
    set down [lsort -integer -decreasing -index 1 [lmap inst [lrange $strip 0 $half-1] {list $inst [lindex [centre $inst] 1]}]]
    set up [lsort -integer -index 1 [lmap inst [lrange $strip $half end] {list $inst [lindex [centre $inst] 1]}]]
    set chain [safe_end [concat [lmap pair $down {lindex $pair 0}] [lmap pair $up {lindex $pair 0}]]]

    # Connect scan_in, each register to the next, and the last one to scan_out
    set bit [lindex $ordered $index 0]
    set scan_in [$block findBTerm "scan_in\[$bit\]"]
    set link [$scan_in getNet]
    if {$link eq "NULL"} {
      set link [odb::dbNet_create $block "scan_in_$bit"]
      $scan_in connect $link
    }
    foreach inst $chain {
      [$inst findITerm SCE] connect $enable
      [$inst findITerm SCD] connect $link
      set link [net_of $block [$inst findITerm Q] "scan_link_[$inst getId]"]
    }
    set scan_out [$block findBTerm "scan_out\[$bit\]"]
    set tied [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $link
    if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
      set driver [driver_of $tied]
      if {$driver ne "NULL" && [llength [$tied getITerms]] == 1} {
        odb::dbInst_destroy [$driver getInst]
      }
      if {[llength [$tied getITerms]] == 0} {
        odb::dbNet_destroy $tied
      }
    }
    puts [format "Scan: chain %d on %s, %d registers, from %s to %s" $bit $clock [llength $chain] \
      [[lindex $chain 0] getName] [[lindex $chain end] getName]]
  }
}

# Buffer the scan ports of the new chains. The flow buffered the other ports
# before the chains existed, and a port should never meet a register directly.
set port_master [[ord::get_db] findMaster sg13g2_buf_2]
set core [$block getCoreArea]
set port_buffers 0
foreach port [$block getBTerms] {
  set name [$port getName]
  set net [$port getNet]
  if {![string match scan_in* $name] && ![string match scan_out* $name] || $net eq "NULL"} {
    continue
  }
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set driver [driver_of $net]
  if {[string match scan_in* $name]} {
    set buffered [expr {[llength $loads] > 0}]
    foreach iterm $loads {
      if {![string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
        set buffered 0
      }
    }
  } else {
    set buffered [expr {$driver ne "NULL" && [llength $loads] == 0 && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]}]
  }
  if {$buffered} {
    continue
  }
  set buffer [odb::dbInst_create $block $port_master "scan_port_buffer_$port_buffers"]
  lassign [$port getFirstPinLocation] ok x y
  $buffer setLocation [expr {min(max($x, [$core xMin]), [$core xMax])}] [expr {min(max($y, [$core yMin]), [$core yMax])}]
  $buffer setPlacementStatus PLACED
  set inner [odb::dbNet_create $block "scan_port_net_$port_buffers"]
  if {[string match scan_in* $name]} {
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $inner
  } else {
    $port disconnect
    $port connect $inner
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $inner
  }
  incr port_buffers
}
puts "Scan: $port_buffers scan ports buffered"

# Join the supplies of the cells added since the power grid
global_connect
