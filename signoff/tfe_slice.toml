include = "signoff/tfe_slice.limits.toml"
design = "designs/tfe_slice.json"

[files]
synth = "build/flow/tfe_slice/results/ihp-sg13g2/tfe_slice/base/1_2_yosys.v"
odb = "build/flow/tfe_slice/results/ihp-sg13g2/tfe_slice/base/6_final.odb"
gds = "build/flow/tfe_slice/results/ihp-sg13g2/tfe_slice/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

# Delta buffer of the top, simulated in the top-level bench
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/tfe_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tfe_slice.shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after global placement"
