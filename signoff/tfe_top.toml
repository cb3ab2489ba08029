include = ["signoff/tfe_top.limits.toml", "signoff/tfe_top.common.toml"]
design = "design.json"
# The top's GDS holds the four routed slices, so its decks run for over an hour
patience = 4

[files]
synth = "build/flow/tfe_top/results/ihp-sg13g2/tfe_top/base/1_2_yosys.v"
odb = "build/flow/tfe_top/results/ihp-sg13g2/tfe_top/base/6_final.odb"
gds = "build/flow/tfe_top/results/ihp-sg13g2/tfe_top/base/6_final.gds"
