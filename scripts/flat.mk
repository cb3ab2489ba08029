# Flat timing of the top with its slices

SHELL := /bin/bash
FLAT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLAT_FLOW_BUILD ?= $(FLAT_ROOT)/build/flow
FLAT_OUT ?= $(FLAT_ROOT)/build/flat
FLAT_DEV_BUILD ?= $(FLAT_ROOT)/build/flat_dev
FLAT_TIMEOUT ?= 1200
FLAT_SLICE_RESULTS = $(FLAT_FLOW_BUILD)/tfe_slice/results/ihp-sg13g2/tfe_slice/base
FLAT_TOP_RESULTS = $(FLAT_FLOW_BUILD)/tfe_top/results/ihp-sg13g2/tfe_top/base
FLAT_STA = timeout $(FLAT_TIMEOUT) sta -no_init -no_splash -threads 2 -exit $(FLAT_ROOT)/scripts/flat_timing.tcl

.PHONY: flat-timing flat-timing-fault flat-timing-dev flat-timing-dev-fault flat-dev-inputs

# Constraints folder and clock-path slew limit. Left empty, a session reads the
# project's constraints and takes the limit from them.
FLAT_CONSTRAINTS ?=
FLAT_CLOCK_SLEW_LIMIT ?=

# Session inputs: top netlist, top SPEF stem, slice results folder
flat_inputs = FLAT_TOP_VERILOG=$(1) FLAT_TOP_SPEF=$(2)_$$corner.spef \
  FLAT_SLICE_VERILOG=$(3)/6_final.v FLAT_SLICE_SPEF=$(3)/6_final_$$corner.spef \
  FLAT_CONSTRAINTS=$(FLAT_CONSTRAINTS) FLAT_CLOCK_SLEW_LIMIT=$(FLAT_CLOCK_SLEW_LIMIT)

# The development switch lets a missing top SPEF pass, so only the dev
# targets set it
FLAT_REAL_INPUTS = $(call flat_inputs,$(FLAT_TOP_RESULTS)/6_final.v,$(FLAT_TOP_RESULTS)/6_final,$(FLAT_SLICE_RESULTS)) FLAT_DEV=0
FLAT_DEV_INPUTS = $(call flat_inputs,$(FLAT_DEV_BUILD)/tfe_top/3_place.v,$(FLAT_DEV_BUILD)/tfe_top/6_final,$(FLAT_DEV_BUILD)/tfe_slice) FLAT_DEV=1

FLAT_HEADER = printf "%-6s %-5s %8s %9s %8s %9s %8s %8s %8s %8s %9s %7s %6s %6s %6s  %s\n"

# Run one session: inputs, output folder, mode, corner, verdict word. The
# session passes only with a verdict line of its own and a zero exit.
define flat_session
mode=$(3); corner=$(4); \
echo "flat: timing $$mode at the $$corner corner"; start=$$(date +%s); \
$(1) FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_OUT=$(2) $(FLAT_STA) 2>&1 \
  | tee $(2)/$${mode}_$$corner.log | grep --line-buffered -E '^(PASS|FAIL|DEV|Extra|partition|top|u_slice[0-9]) '; \
status=$${PIPESTATUS[0]}; \
if [ $$status -eq 124 ]; then \
  echo "FAIL flat timing $$mode $$corner: timed out after $(FLAT_TIMEOUT) s"; \
elif grep -q "^FAIL flat timing $$mode $$corner" $(2)/$${mode}_$$corner.log; then \
  status=1; \
elif [ $$status -ne 0 ] || ! grep -q "^$(5) flat timing $$mode $$corner" $(2)/$${mode}_$$corner.log; then \
  echo "FAIL flat timing $$mode $$corner: the session ended without a verdict (exit $$status, see $(2)/$${mode}_$$corner.log)"; \
  status=1; \
fi; \
echo "flat: $$mode $$corner took $$(( $$(date +%s) - start )) s"
endef

# Run every mode and corner and write the summary
define flat_all
@mkdir -p $(2)
@rm -f $(2)/*.row $(2)/*.clock $(2)/*.electrical $(2)/summary.txt
@failed=0; \
for mode in func shift; do for corner in slow fast; do \
  $(call flat_session,$(1),$(2),$$mode,$$corner,$(3)); \
  [ $$status -eq 0 ] || failed=1; \
  [ -f $(2)/$${mode}_$$corner.row ] || $(FLAT_HEADER) $$mode $$corner - - - - - - - - - - - - - FAIL > $(2)/$${mode}_$$corner.row; \
done; done; \
{ echo "$(4)"; \
  $(FLAT_HEADER) "" "" setup setup hold hold setup setup hold hold clock clock cap slew clock ""; \
  $(FLAT_HEADER) mode corner WNS TNS WNS TNS "s->top" "top->s" "s->top" "top->s" insert skew ratio ratio slew result; \
  cat $(2)/{func,shift}_{slow,fast}.row; \
  for session in {func,shift}_{slow,fast}; do \
    if [ -f $(2)/$$session.clock ]; then echo; echo "core_clk late arrival by partition, $${session/_/ }"; cat $(2)/$$session.clock; fi; \
  done; \
  for session in {func,shift}_{slow,fast}; do \
    if [ -f $(2)/$$session.electrical ]; then echo; echo "Electrical and clock tree slew, $${session/_/ }"; cat $(2)/$$session.electrical; fi; \
  done; } > $(2)/summary.txt; \
cat $(2)/summary.txt; \
[ $$failed -eq 0 ] && echo "PASS flat timing: every mode and corner" || { echo "FAIL flat timing: see $(2)"; exit 1; }
endef

# Run one fault: inputs, output folder, verdict word, the check that must
# fail, the setting that breaks it
define flat_fault
@mkdir -p $(2)/$(4)
@echo 'flat: fault for the $(4) check, $(5)'; \
$(call flat_session,$(1) $(5),$(2)/$(4),func,slow,$(3)); \
if [ $$status -ne 0 ] && grep -q "^FAIL $(4):" $(2)/$(4)/func_slow.log; then \
  echo "flat: fault for the $(4) check caught"; touch $(2)/$(4)/caught; \
else \
  echo "flat: fault for the $(4) check NOT caught"; rm -f $(2)/$(4)/caught; \
fi
endef

# Every fault must be caught, each by its own check. The target then fails,
# as a fault target must. The electrical and clock slew faults need the top's
# parasitics and clock tree, which the development runs lack.
define flat_faults
@rm -f $(2)/*/caught
$(call flat_fault,$(1),$(2),$(3),annotation,FLAT_SLICE_INSTANCES="u_slice0 u_slice1 u_slice2")
$(call flat_fault,$(1),$(2),$(3),insertion,FLAT_INSERTION_LIMIT=1.0)
$(if $(filter electrical,$(4)),$(call flat_fault,$(1),$(2),$(3),electrical,FLAT_EXTRA_LOAD="pen_valid 1.0"))
$(if $(filter clock_slew,$(4)),$(call flat_fault,$(1),$(2),$(3),clock_slew,FLAT_CLOCK_SLEW_LIMIT=0.1))
@for fault in annotation insertion $(4); do \
  [ -f $(2)/$$fault/caught ] || { echo "flat: the $$fault fault went through"; exit 0; }; \
done; \
echo "flat: every fault caught, so this target fails as it must"; exit 1
endef

flat-timing:
	$(call flat_all,$(FLAT_REAL_INPUTS),$(FLAT_OUT),PASS,Flat timing of tfe_top with its slices (figures in ns))

# Must fail: one slice's SPEF left out, the insertion limit at 1.0 ns, 1.0 pF
# more on the pen_valid port, and the clock-path slew limit at 0.1 ns
flat-timing-fault:
	$(call flat_faults,$(FLAT_REAL_INPUTS),$(FLAT_OUT)/faults,PASS,electrical clock_slew)

# Development runs on the placed top, without top parasitics
flat-timing-dev: flat-dev-inputs
	$(call flat_all,$(FLAT_DEV_INPUTS),$(FLAT_DEV_BUILD)/out,DEV,Development run on the placed top without parasitics and the routed slice (figures in ns))

flat-timing-dev-fault: flat-dev-inputs
	$(call flat_faults,$(FLAT_DEV_INPUTS),$(FLAT_DEV_BUILD)/out/faults,DEV)

# Development inputs: the routed slice of the second route run and a netlist
# of the placed top
FLAT_DEV_SLICE_SOURCE = $(FLAT_ROOT)/build/flow_route/tfe_slice/results/ihp-sg13g2/tfe_slice/base
flat-dev-inputs: $(addprefix $(FLAT_DEV_BUILD)/tfe_slice/,6_final.v 6_final_slow.spef 6_final_fast.spef) $(FLAT_DEV_BUILD)/tfe_top/3_place.v

$(FLAT_DEV_BUILD)/tfe_slice/%: $(FLAT_DEV_SLICE_SOURCE)/%
	mkdir -p $(dir $@)
	cp $< $@

# Copy the placed top first, since the flow may rewrite it
$(FLAT_DEV_BUILD)/tfe_top/3_place.odb: $(wildcard $(FLAT_TOP_RESULTS)/3_place.odb)
	mkdir -p $(dir $@)
	cp $(FLAT_TOP_RESULTS)/3_place.odb $@

$(FLAT_DEV_BUILD)/tfe_top/3_place.v: $(FLAT_DEV_BUILD)/tfe_top/3_place.odb
	printf 'read_db %s\nwrite_verilog %s\n' $< $@ > $(dir $@)write_netlist.tcl
	openroad -no_init -no_splash -threads 2 -exit $(dir $@)write_netlist.tcl
