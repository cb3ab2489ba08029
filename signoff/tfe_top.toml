include = "signoff/tfe_top.limits.toml"
design = "design.json"

[files]
synth = "build/flow/tfe_top/results/ihp-sg13g2/tfe_top/base/1_2_yosys.v"
odb = "build/flow/tfe_top/results/ihp-sg13g2/tfe_top/base/6_final.odb"
gds = "build/flow/tfe_top/results/ihp-sg13g2/tfe_top/base/6_final.gds"

# Hardened sense slice: views written by the slice's flow
[[macro]]
name = "tfe_slice"
lef = "build/flow/tfe_slice/results/ihp-sg13g2/tfe_slice/base/tfe_slice.lef"
lib = { slow = "build/flow/tfe_slice/results/ihp-sg13g2/tfe_slice/base/tfe_slice_slow.lib", fast = "build/flow/tfe_slice/results/ihp-sg13g2/tfe_slice/base/tfe_slice_fast.lib", typical = "build/flow/tfe_slice/results/ihp-sg13g2/tfe_slice/base/tfe_slice_typ.lib" }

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

# Scan ports in func mode: budgets of the tester (constraints/tfe_top.shift.sdc)
[[timing.port]]
name = ["scan_in"]
modes = ["func"]
input_ns = [0.0, 16.0]

[[timing.port]]
name = ["scan_out"]
modes = ["func"]
output_ns = [0.0, 16.0]

# Shift mode: the functional budgets, and the tester's on the ADC buses and
# the scan ports (constraints/tfe_top.shift.sdc)
[[timing.port]]
name = ["adc0_data", "adc0_valid", "adc1_data", "adc1_valid", "adc2_data", "adc2_valid", "adc3_data", "adc3_valid", "scan_in"]
modes = ["shift"]
input_ns = [0.0, 16.0]

[[timing.port]]
name = ["scan_out"]
modes = ["shift"]
output_ns = [0.0, 16.0]

[[timing.port]]
name = ["afe_drive_sel", "afe_drive_en", "afe_beacon", "afe_slot_strobe"]
modes = ["shift"]
output_ns = [0.0, 3.5]

[[timing.port]]
name = ["frame_data", "frame_valid", "pen_data", "pen_valid"]
modes = ["shift"]
output_ns = [0.0, 4.8]

[[timing.port]]
name = ["frame_ready"]
modes = ["shift"]
input_ns = [0.0, 4.3]

[[timing.port]]
name = ["reg_req", "reg_we", "reg_addr", "reg_wdata"]
modes = ["shift"]
input_ns = [0.0, 18.8]

[[timing.port]]
name = ["reg_ack", "reg_rdata"]
modes = ["shift"]
output_ns = [0.0, 18.8]
