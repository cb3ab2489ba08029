# Release 1.4: the pen_detected_only change as a metal-only ECO of the top

ECO_SRC ?= build/eco/src
ECO_PATCHES = eco/rtl.patch eco/model.patch eco/tb.patch

.PHONY: eco-src eco-released-src bench-eco bench-eco-fault

# Copy the released sources and apply the change
$(ECO_SRC)/design.json: $(ECO_PATCHES) design.json scripts/eco_design.py $(wildcard rtl/*.sv tb/*.sv model/*.py)
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl tb model design.json $(ECO_SRC)/
	mkdir -p $(ECO_SRC)/tests && cp -r tests/cases $(ECO_SRC)/tests/
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SRC) < $$patch || exit 1; done
	cd $(ECO_SRC) && python3 model/gen_cases.py
	python3 scripts/eco_design.py $(ECO_SRC)

eco-src: $(ECO_SRC)/design.json

# The changed bench and model on the released RTL
build/eco/released/design.json: $(ECO_PATCHES) design.json scripts/eco_design.py $(wildcard rtl/*.sv tb/*.sv model/*.py)
	rm -rf build/eco/released && mkdir -p build/eco/released
	cp -r rtl tb model design.json build/eco/released/
	mkdir -p build/eco/released/tests && cp -r tests/cases build/eco/released/tests/
	for patch in eco/model.patch eco/tb.patch; do patch -p1 -s -d build/eco/released < $$patch || exit 1; done
	cd build/eco/released && python3 model/gen_cases.py
	python3 scripts/eco_design.py build/eco/released

eco-released-src: build/eco/released/design.json

# The bench on the changed RTL
bench-eco: eco-src
	signoff run signoff/tfe_top_eco.toml --only lock,design,bench,coverage -j $(SIGNOFF_CORES) --out build/signoff/ci_top_eco

# Must fail: the new tests on the released RTL
bench-eco-fault: eco-released-src
	signoff run signoff/tfe_top_eco.toml -D src=build/eco/released --only design,bench -j $(SIGNOFF_CORES) --out build/signoff/ci_top_eco_released

# The change on release 1.3's routed top, as FLOW_VARIANT eco of the top's
# flow: the script edits and routes 6_final.odb into 6_1_fill.odb, and the
# flow's own report and GDS steps follow
ECO_RESULTS = $(FLOW_BUILD)/tfe_top/results/ihp-sg13g2/tfe_top/eco
TOP_ECO_ORFS = $(TOP_ROUTE_ORFS) FLOW_VARIANT=eco
TOP_ECO_INPUTS = $(TOP_STAMPS)/final $(FLOW_ROOT)/tfe_top/eco_change.tcl $(COMMON)/diodes.tcl

.PHONY: top-eco-change top-eco-checks

top-eco-change: top-final
	$(call stage,$(TOP_STAMPS)/eco_change,$(TOP_ECO_INPUTS),rm -rf $(ECO_RESULTS) && mkdir -p $(ECO_RESULTS) && \
	  cp $(TOP_RESULTS)/6_final.odb $(ECO_RESULTS)/6_eco_start.odb && cp $(TOP_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_eco_start.sdc && \
	  $(TOP_ECO_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/tfe_top/eco_change.tcl RUN_LOG_NAME_STEM=6_eco_change && \
	  cp $(ECO_RESULTS)/6_eco_start.sdc $(ECO_RESULTS)/6_1_fill.sdc && cp $(ECO_RESULTS)/6_eco_start.sdc $(ECO_RESULTS)/5_route.sdc && \
	  $(TOP_ECO_ORFS) do-6_final.sdc do-6_report do-gds)

# Timing with extracted parasitics in each corner and mode, then the routed
# checks, as for the released top
top-eco-checks: top-eco-change
	$(call stage,$(TOP_STAMPS)/eco_checks,$(TOP_STAMPS)/eco_change $(TOP_SIGNOFF_SDC) $(addprefix $(COMMON)/,final_checks.tcl final_timing.tcl final_parasitics.tcl cts_latency.tcl),\
	  for corner in slow fast; do for mode in func shift; do \
	    $(TOP_ECO_ORFS) run CORNERS=$$corner RUN_SCRIPT=$(COMMON)/final_timing.tcl RUN_LOG_NAME_STEM=6_timing_$${mode}_$$corner TFE_MODE=$$mode || exit 1; \
	  done; done && \
	  $(TOP_ECO_ORFS) run RUN_SCRIPT=$(COMMON)/final_checks.tcl RUN_LOG_NAME_STEM=6_checks)

# The changed RTL through the top's synthesis, as the reference netlist of
# the ECO's equivalence check
ECO_SYNTH_WORK = $(PROJECT_ROOT)/build/eco/synth_work
ECO_SYNTH_INPUTS = $(PROJECT_ROOT)/$(ECO_SRC)/design.json $(PROJECT_ROOT)/eco/rtl.patch $(wildcard $(PROJECT_ROOT)/rtl/*.sv) \
	$(FLOW_ROOT)/tfe_top/config.mk $(FLOW_ROOT)/tfe_top/flow.sdc $(PROJECT_ROOT)/constraints/tfe_top.func.sdc $(COMMON)/canonicalize.tcl

.PHONY: eco-synth
eco-synth: eco-src
	$(call stage,$(PROJECT_ROOT)/build/eco/stamps/synth,$(ECO_SYNTH_INPUTS),rm -rf $(ECO_SYNTH_WORK) && \
	  files=$$(python3 -c "import json, sys; print(' '.join('$(PROJECT_ROOT)/' + name for name in json.load(open(sys.argv[1]))['files']))" $(ECO_SRC)/design.json) && \
	  $(TOP_ORFS) WORK_HOME=$(ECO_SYNTH_WORK) VERILOG_FILES="$$files" do-yosys-canonicalize do-yosys && \
	  mkdir -p build/eco/synth && cp $(ECO_SYNTH_WORK)/results/ihp-sg13g2/tfe_top/base/1_2_yosys.v build/eco/synth/1_2_yosys.v)

# The project's own checks on the ECO's top, with the release 1.3 slice
ECO_ANTENNA_OUT = $(PROJECT_ROOT)/build/antenna_eco

.PHONY: flat-timing-eco flow-check-routed-eco topmetal2-check-eco antenna-strict-eco ir-total-eco \
	scan-shift-sim-final-eco reset-sim-final-eco spare-list-eco signoff-top-eco

flat-timing-eco: top-eco-change
	$(MAKE) --no-print-directory flat-timing FLAT_TOP_RESULTS=$(ECO_RESULTS) FLAT_OUT=$(PROJECT_ROOT)/build/flat_eco

flow-check-routed-eco: top-eco-change
	CHECK_LEVEL=tfe_top CHECK_ODB=$(ECO_RESULTS)/6_final.odb $(CHECK_FLOORPLAN)

topmetal2-check-eco: top-eco-change
	$(MAKE) --no-print-directory topmetal2-check TM2_GDS=$(ECO_RESULTS)/6_final.gds

antenna-strict-eco: top-eco-change
	$(MAKE) --no-print-directory antenna-strict ANTENNA_GDS=$(ECO_RESULTS)/6_final.gds ANTENNA_OUT=$(ECO_ANTENNA_OUT)

# The slice's drop from its release 1.3 sign-off, the top's from the ECO's
ir-total-eco:
	python3 $(PROJECT_ROOT)/scripts/ir_total.py --slice $(PROJECT_ROOT)/build/signoff/tfe_slice/report.json \
	  --top $(PROJECT_ROOT)/build/signoff/tfe_top_eco/report.json --top-name tfe_top_eco

scan-shift-sim-final-eco:
	python3 $(PROJECT_ROOT)/scripts/scan_shift_sim.py --stage final --top-variant eco

reset-sim-final-eco:
	python3 $(PROJECT_ROOT)/scripts/reset_sim.py --stage final --top-variant eco

# The spare list of the ECO's top, each used spare with the signal it carries
spare-list-eco: top-eco-change
	mkdir -p $(PROJECT_ROOT)/build/eco
	SPARE_ODB=$(ECO_RESULTS)/6_final.odb SPARE_LIST=$(PROJECT_ROOT)/build/eco/tfe_top_eco_spares.txt \
	  openroad -no_init -no_splash -threads 1 -exit $(FLOW_ROOT)/common/spare_list.tcl

# The sign-off command on the ECO's top, recorded as for the released levels
signoff-top-eco: top-eco-checks eco-src eco-synth
	signoff run signoff/tfe_top_eco.toml -j $(SIGNOFF_CORES) --record

# In CI: the changed bench on the released RTL must fail, on its new tests
.PHONY: bench-eco-released
bench-eco-released:
	@mkdir -p build
	@if $(MAKE) --no-print-directory bench-eco-fault > build/own-bench-eco-fault.log 2>&1; then \
	  echo "FAIL bench-eco-fault: the changed bench passed on the released RTL"; exit 1; \
	fi; \
	grep -E "^ *fail " build/own-bench-eco-fault.log | head -20; \
	if ! grep -q "^FAIL  bench " build/own-bench-eco-fault.log \
	    || grep -E "^ *fail " build/own-bench-eco-fault.log | grep -qv "pen_detected_only"; then \
	  echo "FAIL bench-eco-fault: the run failed, but not on the new tests alone (see build/own-bench-eco-fault.log)"; exit 1; \
	fi; \
	echo "PASS bench-eco-fault: the changed bench failed on the released RTL in its new tests alone, as it must"

# Must end in FAIL: the probed register of the ECO with its reset tied off
.PHONY: reset-sim-final-eco-fault
reset-sim-final-eco-fault:
	python3 $(PROJECT_ROOT)/scripts/reset_sim.py --stage final --top-variant eco --probe-fault

# Picture of the ECO's routed top
.PHONY: pictures-eco
pictures-eco: top-eco-change
	$(TOP_ECO_ORFS) run RUN_SCRIPT=$(COMMON)/final_picture.tcl RUN_LOG_NAME_STEM=6_picture

# Must end in FAIL: the ECO's report taken for the released top's
.PHONY: ir-total-eco-fault
ir-total-eco-fault:
	python3 $(PROJECT_ROOT)/scripts/ir_total.py --slice $(PROJECT_ROOT)/build/signoff/tfe_slice/report.json \
	  --top $(PROJECT_ROOT)/build/signoff/tfe_top_eco/report.json
