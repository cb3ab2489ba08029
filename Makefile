# Jubail-TFE build

SHELL := /bin/bash
export TMPDIR ?= /tmp
SIGNOFF_CORES ?= 4

SLICE_GP_ODB = build/flow/tfe_slice/results/ihp-sg13g2/tfe_slice/base/3_3_place_gp.odb
TOP_PLACED_ODB = build/flow/tfe_top/results/ihp-sg13g2/tfe_top/base/3_place.odb

.PHONY: test lock model-test bench-top bench-slice early-slice early-top cases

# Continuous integration
test: lock model-test bench-top bench-slice slice-ci early-slice early-top flow-check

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
	signoff run signoff/tfe_top.toml --only lock,design,bench,mutants -j $(SIGNOFF_CORES) --out build/signoff/ci_top

bench-slice:
	signoff run signoff/tfe_slice.toml --only lock,design,bench -j $(SIGNOFF_CORES) --out build/signoff/ci_slice

# Constraints and taps before routing
early-slice: slice-ci
	signoff run signoff/tfe_slice.toml --early $(SLICE_GP_ODB) -j $(SIGNOFF_CORES) --out build/signoff/early_slice

# The top is placed so that its scan chains are stitched and every exception
# can be matched to a path
early-top: top-place
	signoff run signoff/tfe_top.toml --early $(TOP_PLACED_ODB) -j $(SIGNOFF_CORES) --out build/signoff/early_top

include flow/flow.mk
