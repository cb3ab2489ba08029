# Tie cell sharing

# Give every tie cell up to eight loads, the Liberty fanout limit. The flow's
# own repair gives each load a tie of its own, which cost one cell per
# register without a reset (every IHP flop has a reset pin). Macro pins keep a
# tie each, since a shared one breaks the SRAM's input slew limit.
set tie_fanout 8
set block [ord::get_db_block]
set tie_count_before 0
set tie_count_after 0

proc tie_create {block master pin_name name iterms} {
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block "${name}_net"]
  [$inst findITerm $pin_name] connect $net
  foreach iterm $iterms {
    $iterm connect $net
  }
}

foreach {master_name pin_name} {sg13g2_tiehi L_HI sg13g2_tielo L_LO} {
  set master [[ord::get_db] findMaster $master_name]

  # Collect the loads of every tie cell, then remove the cells
  set cell_loads {}
  set macro_loads {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} {
      continue
    }
    incr tie_count_before
    set net [[$inst findITerm $pin_name] getNet]

    # Keep a tie that drives a port as it is
    if {$net ne "NULL" && [llength [$net getBTerms]] > 0} {
      incr tie_count_after
      continue
    }
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {$load eq $inst} {
          continue
        }
        if {[[$load getMaster] isBlock]} {
          lappend macro_loads $iterm
        } else {
          lappend cell_loads [list [$load getName]/[[$iterm getMTerm] getName] $iterm]
        }
      }
      odb::dbNet_destroy $net
    }
    odb::dbInst_destroy $inst
  }

  # Tie every macro pin alone
  set group 0
  foreach iterm $macro_loads {
    tie_create $block $master $pin_name "tie_${pin_name}_$group" [list $iterm]
    incr group
    incr tie_count_after
  }

  # Group the other loads in name order, so that bits of one register share a tie
  set cell_loads [lsort -index 0 -dictionary $cell_loads]
  for {set first 0} {$first < [llength $cell_loads]} {incr first $tie_fanout} {
    set iterms {}
    foreach load [lrange $cell_loads $first [expr {$first + $tie_fanout - 1}]] {
      lappend iterms [lindex $load 1]
    }
    tie_create $block $master $pin_name "tie_${pin_name}_$group" $iterms
    incr group
    incr tie_count_after
  }
}

puts "Tie sharing: $tie_count_before tie cells before, $tie_count_after after"
