# After floorplan

source $::env(TFE_FLOW)/common/scan_replace.tcl
source $::env(TFE_FLOW)/common/ties.tcl
