# Release 1.4: the top after the metal-only ECO of pen_detected_only, with
# the slice of release 1.3
include = ["signoff/tfe_top.limits.toml", "signoff/tfe_top.common.toml"]
name = "tfe_top_eco"
design = "$src/design.json"
# The top's GDS holds the four routed slices, so its decks run for over an hour
patience = 4

[vars]
src = "build/eco/src"

# The changed RTL synthesized by the top's own flow is the reference of the
# equivalence check
[files]
synth = "build/eco/synth/1_2_yosys.v"
odb = "build/flow/tfe_top/results/ihp-sg13g2/tfe_top/eco/6_final.odb"
gds = "build/flow/tfe_top/results/ihp-sg13g2/tfe_top/eco/6_final.gds"

# Only the signal routing layers may change: Metal1 to Metal5 and Via1 to
# Via4. The cells, their places, the fill cells, the ports, their pins, the
# outline and the supply layers above Metal5 stay as in release 1.3.
[frozen]
start = "build/flow/tfe_top/results/ihp-sg13g2/tfe_top/base/6_final.odb"
keep = ["base_layers", "placement", "ports", "pins", "pin_order", "outline"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "metal-only ECO: spare cells are connected and only the nets whose pins changed, or whose routes the stricter antenna deck flags, are routed again"

# No cell added, moved or resized, and no more rerouted nets than the plan
# derives for the change
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 33
