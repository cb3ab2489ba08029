# Supply checks: TopMetal2 spacing, IR drop total and feed points

POWER_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
POWER_PYTHON ?= $(or $(PYTHON_EXE),python3)
POWER_SLICE_RESULTS = $(POWER_ROOT)/build/flow/tfe_slice/results/ihp-sg13g2/tfe_slice/base
POWER_TOP_RESULTS = $(POWER_ROOT)/build/flow/tfe_top/results/ihp-sg13g2/tfe_top/base

.PHONY: topmetal2-check topmetal2-check-fault ir-total ir-total-fault power-sources power-sources-fault

# TopMetal2 spacing beside wide lines, on the routed top
TM2_GDS ?= $(POWER_TOP_RESULTS)/6_final.gds

topmetal2-check:
	$(POWER_PYTHON) $(POWER_ROOT)/scripts/check_topmetal2.py $(TM2_GDS)

# Must end in FAIL: sample lines with two 6 um lines 3 um apart over 100 um
topmetal2-check-fault:
	mkdir -p $(POWER_ROOT)/build/tm2_dev
	$(POWER_PYTHON) $(POWER_ROOT)/scripts/check_topmetal2.py --write-sample --breaking $(POWER_ROOT)/build/tm2_dev/breaking.gds
	$(POWER_PYTHON) $(POWER_ROOT)/scripts/check_topmetal2.py $(POWER_ROOT)/build/tm2_dev/breaking.gds

# Static drop of slice and top added per rail
IR_SLICE ?= $(POWER_ROOT)/build/signoff/tfe_slice/report.json
IR_TOP ?= $(POWER_ROOT)/build/signoff/tfe_top/report.json

ir-total:
	python3 $(POWER_ROOT)/scripts/ir_total.py --slice $(IR_SLICE) --top $(IR_TOP)

# Must end in FAIL: the top's report with each rail's drop raised to 3.5%
ir-total-fault:
	python3 $(POWER_ROOT)/scripts/ir_total.py --top $(IR_TOP) --percent 3.5 \
	  --write-raised $(POWER_ROOT)/build/ir_dev/raised/tfe_top/report.json
	python3 $(POWER_ROOT)/scripts/ir_total.py --slice $(IR_SLICE) --top $(POWER_ROOT)/build/ir_dev/raised/tfe_top/report.json

# Feed points of each level, from the final databases once they exist
POWER_TOP_ODB ?= $(firstword $(wildcard $(POWER_TOP_RESULTS)/6_final.odb) $(POWER_TOP_RESULTS)/3_place.odb)
POWER_SLICE_ODB ?= $(firstword $(wildcard $(POWER_SLICE_RESULTS)/6_final.odb) $(POWER_SLICE_RESULTS)/3_place.odb)

power-sources:
	python3 $(POWER_ROOT)/scripts/power_sources.py --top-odb $(POWER_TOP_ODB) --slice-odb $(POWER_SLICE_ODB)

# Must end in FAIL: the slice's view with VDD and VSS exchanged
power-sources-fault:
	python3 $(POWER_ROOT)/scripts/power_sources.py --top-odb $(POWER_TOP_ODB) --slice-odb $(POWER_SLICE_ODB) --fault
