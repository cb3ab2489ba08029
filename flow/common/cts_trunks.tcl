# Clock trunk and leaf nets

# List each clock net with its loads split in two: those that pass the clock
# on (buffers, inverters, clock gates) and the sinks (flop and SRAM clock
# pins). A net with a load of the first kind is a trunk.
proc clock_net_loads {} {
  set clock_nets [dict create]
  foreach net [sta::find_all_clk_nets] {
    dict set clock_nets [$net getName] $net
  }
  set found {}
  dict for {name net} $clock_nets {
    set passing {}
    set sinks {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set passes 0
      foreach output [[$iterm getInst] getITerms] {
        set next [$output getNet]
        if {[$output isOutputSignal] && $next ne "NULL" && [dict exists $clock_nets [$next getName]]} {
          set passes 1
        }
      }
      if {$passes} {
        lappend passing $iterm
      } else {
        lappend sinks $iterm
      }
    }
    lappend found [list $net $passing $sinks]
  }
  return $found
}
