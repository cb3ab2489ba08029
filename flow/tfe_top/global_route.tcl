# Top global routing

source $::env(TFE_FLOW)/common/padding.tcl
source $::env(TFE_LEVEL)/slice_diodes.tcl
source $::env(TFE_FLOW)/common/route_layers.tcl

# After the global route and its timing repair, the stage's POST hook adds
# the slice diodes that the repair left far from their gates, then repairs
# antennas. It is set here, since the level's config.mk is an input of
# synthesis.
set ::env(POST_GLOBAL_ROUTE_TCL) $::env(TFE_LEVEL)/post_global_route.tcl
