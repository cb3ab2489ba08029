# Global routing layers and clock trunks

source $::env(TFE_FLOW)/common/padding.tcl
source $::env(TFE_FLOW)/common/cts_trunks.tcl
source $::env(TFE_FLOW)/generated/rules.tcl

# Leave more of Metal2 and Metal3 to the detailed router than placement was
# told, to shorten detailed routing
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) 0.15

# Repair capacitance 60% inside the limits in this stage. The platform's
# wire model gives long nets about half the capacitance that extraction
# finds, and the SRAM read data (limit 0.064 pF) came out 40% over once routed.
set ::env(CAP_MARGIN) 60

# Find the trunk nets
set ::tfe_trunk_nets {}
set leaves 0
foreach entry [clock_net_loads] {
  lassign $entry net passing sinks
  if {![llength $passing]} {
    incr leaves
    continue
  }
  if {[llength $sinks]} {
    utl::error FLW 945 "Clock trunks: [$net getName] drives sinks as well as the tree"
  }
  lappend ::tfe_trunk_nets $net
}
puts "Clock trunks: [llength $::tfe_trunk_nets] trunk nets and $leaves leaf nets"

# Hold the trunks to the trunk layers. The router gives the clock range to a
# clock net without register clock pins, which after the tree fixes is
# exactly the trunk nets.
set trunk_layers $rule(trunk_layers)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock [lindex $trunk_layers 0]-[lindex $trunk_layers end]
foreach net $::tfe_trunk_nets {
  $net setSigType CLOCK
}
