# Scan shift and four-state reset simulations

OWNSIM_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

.PHONY: scan-shift-sim scan-shift-sim-fault reset-sim reset-sim-fault
.PHONY: scan-shift-sim-final scan-shift-sim-final-fault reset-sim-final reset-sim-final-fault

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

# Both routed levels from their final databases, with every cell of the
# flow and the top's ECO. These targets build nothing, so run them after
# slice-final and top-final.
scan-shift-sim-final:
	python3 $(OWNSIM_ROOT)/scripts/scan_shift_sim.py --stage final

# Must end in FAIL: one scan input of a chain in the final slice netlist is cut
scan-shift-sim-final-fault:
	python3 $(OWNSIM_ROOT)/scripts/scan_shift_sim.py --stage final --fault cut

# The final top netlist with the four final slice netlists
reset-sim-final:
	python3 $(OWNSIM_ROOT)/scripts/reset_sim.py --stage final

# Must end in FAIL: the afe_drive_sel registers of the final top netlist
# have their reset pins tied high
reset-sim-final-fault:
	python3 $(OWNSIM_ROOT)/scripts/reset_sim.py --stage final --fault
