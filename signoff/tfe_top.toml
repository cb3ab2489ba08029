include = "signoff/tfe_top.limits.toml"
design = "design.json"

[files]
synth = "build/flow/tfe_top/results/ihp-sg13g2/tfe_top/base/1_2_yosys.v"
odb = "build/flow/tfe_top/results/ihp-sg13g2/tfe_top/base/6_final.odb"
gds = "build/flow/tfe_top/results/ihp-sg13g2/tfe_top/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/tfe_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tfe_top.shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after global placement"
