# Top global routing

source $::env(TFE_FLOW)/common/padding.tcl
source $::env(TFE_LEVEL)/slice_diodes.tcl
source $::env(TFE_FLOW)/common/route_layers.tcl
