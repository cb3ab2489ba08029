# Scan shift and four-state reset simulations

OWNSIM_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

.PHONY: scan-shift-sim scan-shift-sim-fault reset-sim reset-sim-fault

# Both placed levels, the top with its slices as their own netlists
scan-shift-sim:
	python3 $(OWNSIM_ROOT)/scripts/scan_shift_sim.py

# Must end in FAIL: one scan input of a slice chain is cut
scan-shift-sim-fault:
	python3 $(OWNSIM_ROOT)/scripts/scan_shift_sim.py --fault cut

reset-sim:
	python3 $(OWNSIM_ROOT)/scripts/reset_sim.py

# Must end in FAIL: afe_drive_sel loses its reset
reset-sim-fault:
	python3 $(OWNSIM_ROOT)/scripts/reset_sim.py --fault
