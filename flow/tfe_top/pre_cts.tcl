# Top clock tree setup

source $::env(TFE_FLOW)/common/padding.tcl

# Estimate clock wires as Metal4, where the trunks run. The platform's clock
# wire model has four times Metal4's resistance, so the tree builder took the
# long branch to slice 3 for slow, and slice 3's registers came out 0.2 to
# 0.35 ns ahead of the other slices' once the routes were extracted.
set_wire_rc -clock -layer Metal4
