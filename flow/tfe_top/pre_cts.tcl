# Top clock tree setup

source $::env(TFE_FLOW)/common/padding.tcl

# Estimate clock wires on the trunk layers, Metal4 upright and Metal5 across,
# as the router lays them. The platform's clock wire model has four times
# Metal4's resistance, and Metal4 alone (top-route-3) gives the Metal5 runs
# twice the platform's Metal5 capacitance. With that estimate the tree
# builder's branch to slice 3 came out 0.3 to 0.45 ns early once the routes
# were extracted.
set ::trunk_layers {Metal4 Metal5}
set_wire_rc -clock -layers $::trunk_layers
