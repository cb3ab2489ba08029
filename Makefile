# Jubail-TFE build

SHELL := /bin/bash
export TMPDIR ?= /tmp
SIGNOFF_CORES ?= 4

SLICE_GP_ODB = build/flow/tfe_slice/results/ihp-sg13g2/tfe_slice/base/3_3_place_gp.odb
TOP_PLACED_ODB = build/flow/tfe_top/results/ihp-sg13g2/tfe_top/base/3_place.odb

.PHONY: test test-bench test-flow lock model-test bench-top bench-slice early-slice early-top cases own-checks own-check-faults flow-check-fault

# Continuous integration
# The bench and the flow run side by side, each with six cores
test: lock model-test
	$(MAKE) --no-print-directory -j2 test-bench test-flow

test-bench:
	$(MAKE) --no-print-directory bench-top bench-slice SIGNOFF_CORES=6

test-flow:
	$(MAKE) --no-print-directory slice-ci early-slice early-top flow-check own-checks own-check-faults FLOW_CORES=6 TOP_SLICE_VIEWS=placed

lock:
	signoff lock

# Reference model self-test
model-test:
	python3 model/tfe_model.py --self-test

# Regenerate the bench's cases from the model
cases:
	python3 model/gen_cases.py

# Testbench, coverage and mutants through the sign-off command
bench-top:
	signoff run signoff/tfe_top.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff/ci_top

bench-slice:
	signoff run signoff/tfe_slice.toml --only lock,design,bench -j $(SIGNOFF_CORES) --out build/signoff/ci_slice

# Constraints and taps before routing
early-slice: slice-ci
	signoff run signoff/tfe_slice.toml --early $(SLICE_GP_ODB) -j $(SIGNOFF_CORES) --out build/signoff/early_slice

# The top is placed so that its scan chains are stitched and every exception
# can be matched to a path
early-top: top-place
	signoff run signoff/tfe_top.toml --early $(TOP_PLACED_ODB) -j $(SIGNOFF_CORES) --out build/signoff/early_top

# The project's own checks, and each of them on a bad input, where it must fail
own-checks: reset-sim scan-shift-sim

own-check-faults: slice-place top-place
	@for target in reset-sim-fault scan-shift-sim-fault flow-check-fault; do \
	  if $(MAKE) --no-print-directory $$target > build/own-$$target.log 2>&1; then \
	    echo "FAIL $$target: the check passed on a bad input"; exit 1; \
	  else \
	    echo "PASS $$target: the check failed on a bad input, as it must"; \
	  fi; \
	done

scan-shift-sim: slice-place top-place

# Must fail: the rules claim the platform's 0.48 um Metal5 pitch
flow-check-fault: slice-place
	mkdir -p build/faults
	sed 's/^set rule(metal5_pitch) .*/set rule(metal5_pitch) 0.48/' flow/generated/rules.tcl > build/faults/rules_bad_pitch.tcl
	CHECK_LEVEL=tfe_slice CHECK_RULES=$(abspath build/faults/rules_bad_pitch.tcl) \
	  CHECK_ODB=build/flow/tfe_slice/results/ihp-sg13g2/tfe_slice/base/3_place.odb $(CHECK_FLOORPLAN)

# Sign-off from a clean checkout: both levels to GDS with their routed
# checks, the sign-off command on each level, the project's own checks and
# each of them on a bad input, and the hand-off views. Every step runs even
# when one before it fails, and the target fails at the end if any did.
.PHONY: signoff signoff-slice signoff-top flow-check-routed

signoff:
	bash scripts/signoff.sh

# The sign-off command on each level, which records its figures in
# runs/signoff.csv for the next run to hold to. OPEN, where every miss is
# listed in signoff/pending, exits 0.
signoff-slice: slice-views
	signoff run signoff/tfe_slice.toml -j $(SIGNOFF_CORES) --record

signoff-top: top-final
	signoff run signoff/tfe_top.toml -j $(SIGNOFF_CORES) --record

# The floorplan and scan check on both routed levels
flow-check-routed: slice-final top-final
	CHECK_LEVEL=tfe_slice CHECK_ODB=build/flow/tfe_slice/results/ihp-sg13g2/tfe_slice/base/6_final.odb $(CHECK_FLOORPLAN)
	CHECK_LEVEL=tfe_top CHECK_ODB=build/flow/tfe_top/results/ihp-sg13g2/tfe_top/base/6_final.odb $(CHECK_FLOORPLAN)

include flow/flow.mk
include scripts/ownsim.mk
include scripts/power.mk
include scripts/flat.mk
include scripts/antenna.mk
include flow/handoff.mk
