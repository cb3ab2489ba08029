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

# Port budgets of the slice, derived from the flat path to the top's registers
# (constraints/tfe_slice.func.sdc gives the derivation)
[[timing.port]]
name = ["slot_*", "update_*", "cfg_*", "rb_req", "rb_bank", "rb_addr"]
modes = ["func"]
input_ns = [0.0, 5.2]

[[timing.port]]
name = ["rb_valid", "rb_data", "delta_*", "pen_*", "status_*"]
modes = ["func"]
output_ns = [0.0, 4.6]

[[timing.port]]
name = ["adc_data", "adc_valid"]
modes = ["func"]
input_ns = [0.0, 68.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# Shift mode: the top-side ports keep their functional budgets, the ADC bus and
# the scan ports get the tester's (constraints/tfe_slice.shift.sdc)
[[timing.port]]
name = ["slot_*", "update_*", "cfg_*", "rb_req", "rb_bank", "rb_addr"]
modes = ["shift"]
input_ns = [0.0, 5.2]

[[timing.port]]
name = ["rb_valid", "rb_data", "delta_*", "pen_*", "status_*"]
modes = ["shift"]
output_ns = [0.0, 4.6]

[[timing.port]]
name = ["adc_data", "adc_valid", "scan_in"]
modes = ["shift"]
input_ns = [0.0, 18.0]

[[timing.port]]
name = ["scan_out"]
modes = ["shift"]
output_ns = [0.0, 18.0]
