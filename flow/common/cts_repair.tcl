# Clock tree fixes and timing repair

source $::env(TFE_FLOW)/common/cts_trunks.tcl

set fanout_limit 8
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Pick a buffer of the tree near a net, so that a new level matches its siblings
proc tree_buffer {net loads} {
  set driver [$net getFirstOutput]
  set candidates $loads
  if {$driver ne "NULL"} {
    set candidates [linsert $loads 0 $driver]
  }
  foreach iterm $candidates {
    set name [[[$iterm getInst] getMaster] getName]
    if {[string match sg13g2_buf_* $name]} {
      return $name
    }
  }
  return sg13g2_buf_16
}

# Buffer a group of loads from a point at their centre. The names get a
# number appended by the resizer.
proc buffer_loads {master iterms name dbu} {
  set pins {}
  set x 0
  set y 0
  foreach iterm $iterms {
    lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    lassign [$iterm getAvgXY] found px py
    incr x $px
    incr y $py
  }
  set count [llength $iterms]
  set location [list [expr {double($x) / $count / $dbu}] [expr {double($y) / $count / $dbu}]]
  insert_buffer -buffer_cell $master -load_pins $pins -location $location \
    -buffer_name clkbuf_${name}_ -net_name clknet_${name}_
}

# Move the sinks that the tree builder left on a trunk net behind a buffer of
# their own. The router can only hold a clock net to the trunk layers when no
# register clock pin hangs on it.
set sink_buffers 0
foreach entry [clock_net_loads] {
  lassign $entry net passing sinks
  if {![llength $passing] || ![llength $sinks]} {
    continue
  }
  buffer_loads [tree_buffer $net $passing] $sinks sinks $dbu
  incr sink_buffers
}
puts "Clock tree: $sink_buffers trunk nets gave their sinks a buffer"

# Split every clock net over the fanout limit into equal groups along its
# longer side, each behind a buffer, so that all its loads gain one level
set split_buffers 0
foreach entry [clock_net_loads] {
  lassign $entry net passing sinks
  set loads [concat $passing $sinks]
  set count [llength $loads]
  if {$count <= $fanout_limit} {
    continue
  }
  set box [$net getTermBBox]
  set axis [expr {[$box dx] >= [$box dy] ? 1 : 2}]
  set placed {}
  foreach iterm $loads {
    lappend placed [list [lindex [$iterm getAvgXY] $axis] $iterm]
  }
  set placed [lsort -integer -index 0 $placed]
  set groups [expr {($count + $fanout_limit - 1) / $fanout_limit}]
  set master [tree_buffer $net $loads]
  for {set group 0} {$group < $groups} {incr group} {
    set first [expr {$group * $count / $groups}]
    set last [expr {($group + 1) * $count / $groups - 1}]
    buffer_loads $master [lmap item [lrange $placed $first $last] {lindex $item 1}] split $dbu
    incr split_buffers
  }
  puts "Clock tree: [$net getName] had $count loads, split in $groups"
}
puts "Clock tree: $split_buffers buffers added to keep every clock net within $fanout_limit loads"

# Stop on any clock net that is still over the limit or mixes trunk and sinks
foreach entry [clock_net_loads] {
  lassign $entry net passing sinks
  if {[llength $passing] + [llength $sinks] > $fanout_limit} {
    utl::error FLW 943 "Clock tree: [$net getName] drives [expr {[llength $passing] + [llength $sinks]}] loads"
  }
  if {[llength $passing] && [llength $sinks]} {
    utl::error FLW 944 "Clock tree: trunk net [$net getName] still drives sinks"
  }
}

# Read the constraints again, so that the port budgets count from the mean
# arrival of the built tree instead of the ideal clock edge
set ::clock_tree_built 1
read_sdc $::env(TFE_SDC)
estimate_parasitics -placement

# Balance the level's hardened blocks, where it has any
if {[file exists $::env(TFE_LEVEL)/cts_balance.tcl]} {
  source $::env(TFE_LEVEL)/cts_balance.tcl
}

# Repair setup and hold at both corners
repair_timing_helper

# Legalize the new buffers and join their supplies
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

# Report what the tree and repair left
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
source $::env(TFE_FLOW)/common/cts_latency.tcl
