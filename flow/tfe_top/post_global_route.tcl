# Top, after global routing and its timing repair

# A diode within 20 um of every slice input pin and of every gate that a
# slice drives, on the same net (flow/tfe_top/slice_diodes.tcl), then the
# antenna repair of both levels
set ::tfe_slice_diode_distance 20
source $::env(TFE_LEVEL)/slice_diodes.tcl
source $::env(TFE_FLOW)/common/route_antennas.tcl
