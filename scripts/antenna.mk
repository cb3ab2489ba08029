# Stricter antenna check of the routed top

ANTENNA_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
ANTENNA_GDS ?= $(ANTENNA_ROOT)/build/flow/tfe_top/results/ihp-sg13g2/tfe_top/base/6_final.gds
ANTENNA_OUT ?= $(ANTENNA_ROOT)/build/antenna
ANTENNA_PYTHON ?= $(or $(PYTHON_EXE),python3)

.PHONY: antenna-strict antenna-strict-fault

# The kit's deck passes a gate whose diode only a higher metal joins. This
# stricter copy of it, written at run time, counts a diode only on the level
# of the stack that joins it to the gate.
antenna-strict:
	$(ANTENNA_PYTHON) $(ANTENNA_ROOT)/scripts/antenna_strict.py --gds $(ANTENNA_GDS) --top tfe_top --out $(ANTENNA_OUT)/top

# Must end in FAIL: the top's antenna diodes, those beside the slices' pins
# among them, removed
antenna-strict-fault:
	$(ANTENNA_PYTHON) $(ANTENNA_ROOT)/scripts/antenna_strict.py --gds $(ANTENNA_GDS) --top tfe_top --out $(ANTENNA_OUT)/fault \
	  --remove-cell sg13g2_antennanp
