# Jubail-TFE build

SHELL := /bin/bash
export TMPDIR ?= /tmp

.PHONY: test model-test bench-top bench-slice early lock

# Continuous integration
test: lock model-test bench-top bench-slice

lock:
	signoff lock

# Reference model self-test
model-test:
	python3 model/tfe_model.py --self-test

# Testbench through the sign-off command
bench-top:
	signoff run signoff/tfe_top.toml --only lock,design,bench --out build/signoff/ci_top

bench-slice:
	signoff run signoff/tfe_slice.toml --only lock,design,bench --out build/signoff/ci_slice

-include flow/flow.mk
