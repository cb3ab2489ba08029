# Physical flow, sense slice and top

FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(FLOW_ROOT)/..)
FLOW_BUILD := $(PROJECT_ROOT)/build/flow
SLICE_BUILD := $(FLOW_BUILD)
FLOW_CORES ?= 4

# ORFS takes several steps as goals of one call, which must run in order
ORFS = $(MAKE) -j1 -C $(FLOW_HOME) --no-print-directory NUM_CORES=$(FLOW_CORES) QT_QPA_PLATFORM=offscreen
SLICE_ORFS = $(ORFS) DESIGN_CONFIG=$(FLOW_ROOT)/tfe_slice/config.mk WORK_HOME=$(SLICE_BUILD)/tfe_slice
TOP_ORFS = $(ORFS) DESIGN_CONFIG=$(FLOW_ROOT)/tfe_top/config.mk WORK_HOME=$(FLOW_BUILD)/tfe_top
SLICE_RESULTS = $(SLICE_BUILD)/tfe_slice/results/ihp-sg13g2/tfe_slice/base
TOP_RESULTS = $(FLOW_BUILD)/tfe_top/results/ihp-sg13g2/tfe_top/base
SLICE_STAMPS = $(SLICE_BUILD)/tfe_slice/stamps
TOP_STAMPS = $(FLOW_BUILD)/tfe_top/stamps

design_files = $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" $(1)))

# Run a stage only when the hash of its inputs has changed. The inputs of a
# later stage include the stamp of the one before, so a change runs on down.
define stage
	@mkdir -p $(dir $(1))
	@hash=$$(sha256sum $(2) | sha256sum | cut -c1-64); \
	if [ -f $(1) ] && [ "$$(cat $(1))" = "$$hash" ]; then \
	  echo "flow: $(notdir $(1)) is up to date"; \
	else \
	  rm -f $(1); \
	  echo "flow: running $(notdir $(1))"; \
	  start=$$(date +%s); \
	  $(3) && echo "$$hash" > $(1) && echo "flow: $(notdir $(1)) took $$(( $$(date +%s) - start )) s"; \
	fi
	@test -f $(1)
endef

COMMON = $(FLOW_ROOT)/common
RULES = $(FLOW_ROOT)/generated/rules.tcl

.PHONY: rules slice-synth slice-floorplan slice-global-place slice-place slice-abstract slice-report slice-ci \
	top-synth top-floorplan top-place top-report flow-check

# Manufacturability rules from the PDK
rules:
	python3 $(PROJECT_ROOT)/scripts/gen_rules.py

# Sense slice
SLICE_SYNTH_INPUTS = $(call design_files,$(PROJECT_ROOT)/designs/tfe_slice.json) \
	$(PROJECT_ROOT)/designs/tfe_slice.json $(FLOW_ROOT)/tfe_slice/config.mk $(FLOW_ROOT)/tfe_slice/flow.sdc \
	$(PROJECT_ROOT)/constraints/tfe_slice.func.sdc $(COMMON)/canonicalize.tcl
SLICE_FLOORPLAN_INPUTS = $(SLICE_STAMPS)/synth $(RULES) \
	$(addprefix $(FLOW_ROOT)/tfe_slice/,settings.tcl floorplan.tcl tracks.tcl macros.tcl pdn.tcl) \
	$(addprefix $(COMMON)/,fastroute.tcl post_floorplan.tcl scan_replace.tcl ties.tcl rows.tcl reserved_tracks.tcl)
SLICE_GLOBAL_PLACE_INPUTS = $(SLICE_STAMPS)/floorplan $(FLOW_ROOT)/tfe_slice/pins.tcl \
	$(addprefix $(COMMON)/,padding.tcl scan_stitch.tcl spares.tcl)
SLICE_PLACE_INPUTS = $(SLICE_STAMPS)/global_place $(COMMON)/supplies.tcl

slice-synth:
	$(call stage,$(SLICE_STAMPS)/synth,$(SLICE_SYNTH_INPUTS),$(SLICE_ORFS) do-yosys-canonicalize do-yosys do-1_synth)

slice-floorplan: slice-synth
	$(call stage,$(SLICE_STAMPS)/floorplan,$(SLICE_FLOORPLAN_INPUTS),$(SLICE_ORFS) do-floorplan)

slice-global-place: slice-floorplan
	$(call stage,$(SLICE_STAMPS)/global_place,$(SLICE_GLOBAL_PLACE_INPUTS),$(SLICE_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)

slice-place: slice-global-place
	$(call stage,$(SLICE_STAMPS)/place,$(SLICE_PLACE_INPUTS),$(SLICE_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc)

# Placed views, in a folder of their own, for a top that starts before the
# slice is routed. Each corner's view is written in a session of its own, so
# that the fast view keeps the fast clock-to-output.
slice-abstract: slice-place
	$(call stage,$(SLICE_STAMPS)/abstract,$(SLICE_STAMPS)/place $(COMMON)/abstract.tcl,$(SLICE_ORFS) run CORNERS=slow RUN_SCRIPT=$(COMMON)/abstract.tcl RUN_LOG_NAME_STEM=3_abstract_slow && $(SLICE_ORFS) run CORNERS=fast RUN_SCRIPT=$(COMMON)/abstract.tcl RUN_LOG_NAME_STEM=3_abstract_fast && $(SLICE_ORFS) run CORNERS=typ RUN_SCRIPT=$(COMMON)/abstract.tcl RUN_LOG_NAME_STEM=3_abstract_typ)

slice-report: slice-place
	$(call stage,$(SLICE_STAMPS)/report,$(SLICE_STAMPS)/place $(PROJECT_ROOT)/constraints/tfe_slice.func.sdc $(COMMON)/report_place.tcl $(COMMON)/picture.tcl,$(SLICE_ORFS) run CORNERS=slow RUN_SCRIPT=$(COMMON)/report_place.tcl RUN_LOG_NAME_STEM=3_report TFE_STAGE=3_place)

# CI: the slice through global placement. Each mode's constraints are read in
# a session of their own, and a name that matches nothing fails the gate.
SLICE_LOGS = $(SLICE_BUILD)/tfe_slice/logs/ihp-sg13g2/tfe_slice/base
SLICE_REPORTS = $(SLICE_BUILD)/tfe_slice/reports/ihp-sg13g2/tfe_slice/base
CHECK_FLOORPLAN = openroad -exit -no_init $(PROJECT_ROOT)/scripts/check_floorplan.tcl

slice-ci: slice-global-place
	@for mode in func shift; do \
	  $(SLICE_ORFS) run CORNERS=slow RUN_SCRIPT=$(COMMON)/ci_check.tcl RUN_LOG_NAME_STEM=3_ci_$$mode \
	    TFE_STAGE=3_3_place_gp TFE_MODE=$$mode || exit 1; \
	  if grep -E "STA-[0-9]+\].*not found" $(SLICE_LOGS)/3_ci_$$mode.log; then \
	    echo "FAIL sdc/$$mode: a constraint names an object that does not exist"; exit 1; \
	  fi; \
	done
	@untimed=$$(comm -12 <(grep '^  ' $(SLICE_REPORTS)/3_3_place_gp_func_unconstrained.txt | sort) \
	  <(grep '^  ' $(SLICE_REPORTS)/3_3_place_gp_shift_unconstrained.txt | sort)); \
	if [ -n "$$untimed" ]; then echo "FAIL constrained: endpoints timed in no mode:"; echo "$$untimed" | head -20; exit 1; fi; \
	echo "PASS constrained: every endpoint is timed in func or shift mode"
	CHECK_LEVEL=tfe_slice CHECK_ODB=$(SLICE_RESULTS)/3_3_place_gp.odb $(CHECK_FLOORPLAN)

# Top
TOP_SYNTH_INPUTS = $(call design_files,$(PROJECT_ROOT)/design.json) \
	$(PROJECT_ROOT)/design.json $(FLOW_ROOT)/tfe_top/config.mk $(FLOW_ROOT)/tfe_top/flow.sdc \
	$(PROJECT_ROOT)/constraints/tfe_top.func.sdc $(COMMON)/canonicalize.tcl
# The top takes the routed slice's views and GDS. With TOP_SLICE_VIEWS =
# placed it takes the placed views instead, and can be placed but not
# finished.
TOP_SLICE_VIEWS ?= routed
TOP_SLICE_STAGE = $(if $(filter placed,$(TOP_SLICE_VIEWS)),abstract,views)
TOP_ORFS += TFE_SLICE_VIEWS=$(if $(filter placed,$(TOP_SLICE_VIEWS)),$(SLICE_RESULTS)/placed,$(SLICE_RESULTS))
TOP_FLOORPLAN_INPUTS = $(TOP_STAMPS)/synth $(SLICE_STAMPS)/$(TOP_SLICE_STAGE) $(RULES) \
	$(addprefix $(FLOW_ROOT)/tfe_top/,settings.tcl floorplan.tcl tracks.tcl macros.tcl pdn.tcl) \
	$(addprefix $(COMMON)/,fastroute.tcl post_floorplan.tcl scan_replace.tcl ties.tcl rows.tcl reserved_tracks.tcl)
TOP_PLACE_INPUTS = $(TOP_STAMPS)/floorplan $(FLOW_ROOT)/tfe_top/pins.tcl \
	$(addprefix $(COMMON)/,padding.tcl scan_stitch.tcl spares.tcl supplies.tcl)

# The top's netlist needs no slice view, so it can be synthesized beside the
# slice. Its database does, so it is written with the floorplan.
top-synth:
	$(call stage,$(TOP_STAMPS)/synth,$(TOP_SYNTH_INPUTS),$(TOP_ORFS) do-yosys-canonicalize do-yosys)

top-floorplan: top-synth slice-$(TOP_SLICE_STAGE)
	$(call stage,$(TOP_STAMPS)/floorplan,$(TOP_FLOORPLAN_INPUTS),$(TOP_ORFS) do-1_synth do-floorplan)

top-place: top-floorplan
	$(call stage,$(TOP_STAMPS)/place,$(TOP_PLACE_INPUTS),$(TOP_ORFS) do-place)

top-report: top-place
	$(call stage,$(TOP_STAMPS)/report,$(TOP_STAMPS)/place $(PROJECT_ROOT)/constraints/tfe_top.func.sdc $(COMMON)/report_place.tcl $(COMMON)/picture.tcl,$(TOP_ORFS) run CORNERS=slow RUN_SCRIPT=$(COMMON)/report_place.tcl RUN_LOG_NAME_STEM=3_report TFE_STAGE=3_place)

# Floorplan and scan targets of both placed levels
flow-check: slice-place top-place
	CHECK_LEVEL=tfe_slice CHECK_ODB=$(SLICE_RESULTS)/3_place.odb $(CHECK_FLOORPLAN)
	CHECK_LEVEL=tfe_top CHECK_ODB=$(TOP_RESULTS)/3_place.odb $(CHECK_FLOORPLAN)

# Sense slice, clock tree to GDS
#
# These stages run on a fixed number of threads, since the detailed router's
# result depends on it
ROUTE_CORES = 6
SLICE_ROUTE_ORFS = $(SLICE_ORFS) NUM_CORES=$(ROUTE_CORES)
SLICE_CTS_INPUTS = $(SLICE_STAMPS)/place $(addprefix $(COMMON)/,cts_repair.tcl cts_trunks.tcl cts_latency.tcl)
SLICE_GRT_INPUTS = $(SLICE_STAMPS)/cts $(addprefix $(COMMON)/,route_layers.tcl route_antennas.tcl cts_trunks.tcl route_trunks.tcl diodes.tcl padding.tcl)
SLICE_ROUTE_INPUTS = $(SLICE_STAMPS)/grt $(addprefix $(COMMON)/,route_diodes.tcl diodes.tcl)
SLICE_ECO_INPUTS = $(SLICE_STAMPS)/route $(addprefix $(COMMON)/,eco.tcl eco_parasitics.tcl route_diodes.tcl diodes.tcl final_parasitics.tcl)
SLICE_FINAL_INPUTS = $(SLICE_STAMPS)/eco
SLICE_SIGNOFF_SDC = $(addprefix $(PROJECT_ROOT)/constraints/tfe_slice.,func.sdc shift.sdc)

.PHONY: slice-cts slice-grt slice-route slice-eco slice-final slice-checks slice-views

slice-cts: slice-place
	$(call stage,$(SLICE_STAMPS)/cts,$(SLICE_CTS_INPUTS),$(SLICE_ROUTE_ORFS) do-4_1_cts do-4_cts)

# Global routing fails on any overflow, so a detailed route only starts from a
# clean global route. The clock trunks are then routed on their own layers.
TRUNK_PASSES = 6
trunks = for pass in $$(seq 1 $(TRUNK_PASSES)); do \
    $(1) run RUN_SCRIPT=$(COMMON)/route_trunks.tcl TFE_TRUNK_PASS=$$pass TFE_TRUNK_PASSES=$(TRUNK_PASSES) \
      RUN_LOG_NAME_STEM=5_1_trunks_$$pass || exit 1; \
  done

# Extract each corner of the router's database in a session of its own,
# then repair on both
eco_rounds = $(1) run CORNERS=slow RUN_SCRIPT=$(COMMON)/eco_parasitics.tcl RUN_LOG_NAME_STEM=5_4_eco_parasitics_slow && \
  $(1) run CORNERS=fast RUN_SCRIPT=$(COMMON)/eco_parasitics.tcl RUN_LOG_NAME_STEM=5_4_eco_parasitics_fast && \
  $(1) run RUN_SCRIPT=$(COMMON)/eco.tcl RUN_LOG_NAME_STEM=5_4_eco

slice-grt: slice-cts
	$(call stage,$(SLICE_STAMPS)/grt,$(SLICE_GRT_INPUTS),$(SLICE_ROUTE_ORFS) do-5_1_grt && $(call trunks,$(SLICE_ROUTE_ORFS)))

slice-route: slice-grt
	$(call stage,$(SLICE_STAMPS)/route,$(SLICE_ROUTE_INPUTS),rm -f $(SLICE_RESULTS)/5_route_pre_eco.odb && $(SLICE_ROUTE_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)

# Repair of the last slew, capacitance and setup misses on the routed
# database, as at the top
slice-eco: slice-route
	$(call stage,$(SLICE_STAMPS)/eco,$(SLICE_ECO_INPUTS),$(call eco_rounds,$(SLICE_ROUTE_ORFS)))

slice-final: slice-eco
	$(call stage,$(SLICE_STAMPS)/final,$(SLICE_FINAL_INPUTS),$(SLICE_ROUTE_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds)

# Timing with extracted parasitics, one session for each corner and mode,
# then the routed checks
slice-checks: slice-final
	$(call stage,$(SLICE_STAMPS)/checks,$(SLICE_STAMPS)/final $(SLICE_SIGNOFF_SDC) $(addprefix $(COMMON)/,final_checks.tcl final_timing.tcl final_parasitics.tcl cts_latency.tcl),\
	  for corner in slow fast; do for mode in func shift; do \
	    $(SLICE_ROUTE_ORFS) run CORNERS=$$corner RUN_SCRIPT=$(COMMON)/final_timing.tcl RUN_LOG_NAME_STEM=6_timing_$${mode}_$$corner TFE_MODE=$$mode || exit 1; \
	  done; done && \
	  $(SLICE_ROUTE_ORFS) run RUN_SCRIPT=$(COMMON)/final_checks.tcl RUN_LOG_NAME_STEM=6_checks)

# Each corner's timing view in a session of its own, so that the fast view
# keeps the fast clock-to-output
slice-views: slice-final
	$(call stage,$(SLICE_STAMPS)/views,$(SLICE_STAMPS)/final $(addprefix $(COMMON)/,final_views.tcl final_parasitics.tcl antenna_areas.tcl boundary_limits.tcl),\
	  $(SLICE_ROUTE_ORFS) run CORNERS=slow RUN_SCRIPT=$(COMMON)/final_views.tcl RUN_LOG_NAME_STEM=6_views_slow && \
	  $(SLICE_ROUTE_ORFS) run CORNERS=fast RUN_SCRIPT=$(COMMON)/final_views.tcl RUN_LOG_NAME_STEM=6_views_fast && \
	  $(SLICE_ROUTE_ORFS) run CORNERS=typ RUN_SCRIPT=$(COMMON)/final_views.tcl RUN_LOG_NAME_STEM=6_views_typ)

# Top, clock tree to GDS
TOP_ROUTE_ORFS = $(TOP_ORFS) NUM_CORES=$(ROUTE_CORES)
TOP_CTS_INPUTS = $(TOP_STAMPS)/place $(addprefix $(FLOW_ROOT)/tfe_top/,pre_cts.tcl cts_balance.tcl) \
	$(addprefix $(COMMON)/,cts_repair.tcl cts_trunks.tcl cts_latency.tcl)
TOP_GRT_INPUTS = $(TOP_STAMPS)/cts $(addprefix $(FLOW_ROOT)/tfe_top/,global_route.tcl slice_diodes.tcl post_global_route.tcl) \
	$(addprefix $(COMMON)/,route_layers.tcl route_antennas.tcl cts_trunks.tcl route_trunks.tcl diodes.tcl padding.tcl)
TOP_ROUTE_INPUTS = $(TOP_STAMPS)/grt $(addprefix $(COMMON)/,route_diodes.tcl diodes.tcl)
TOP_SIGNOFF_SDC = $(addprefix $(PROJECT_ROOT)/constraints/tfe_top.,func.sdc shift.sdc)

.PHONY: top-cts top-grt top-route top-eco top-final top-checks

top-cts: top-place
	$(call stage,$(TOP_STAMPS)/cts,$(TOP_CTS_INPUTS),$(TOP_ROUTE_ORFS) do-4_1_cts do-4_cts)

top-grt: top-cts
	$(call stage,$(TOP_STAMPS)/grt,$(TOP_GRT_INPUTS),$(TOP_ROUTE_ORFS) do-5_1_grt && $(call trunks,$(TOP_ROUTE_ORFS)))

top-route: top-grt
	$(call stage,$(TOP_STAMPS)/route,$(TOP_ROUTE_INPUTS),rm -f $(TOP_RESULTS)/5_route_pre_eco.odb && $(TOP_ROUTE_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)

# Fixes of the last violations on the routed database. The first run keeps
# the router's database aside and every later one starts from it.
top-eco: top-route
	$(call stage,$(TOP_STAMPS)/eco,$(TOP_STAMPS)/route $(FLOW_ROOT)/tfe_top/eco_edits.tcl $(addprefix $(COMMON)/,eco.tcl eco_parasitics.tcl route_diodes.tcl diodes.tcl final_parasitics.tcl),$(call eco_rounds,$(TOP_ROUTE_ORFS)))

top-final: top-eco
	$(call stage,$(TOP_STAMPS)/final,$(TOP_STAMPS)/eco,$(TOP_ROUTE_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds)

top-checks: top-final
	$(call stage,$(TOP_STAMPS)/checks,$(TOP_STAMPS)/final $(TOP_SIGNOFF_SDC) $(addprefix $(COMMON)/,final_checks.tcl final_timing.tcl final_parasitics.tcl cts_latency.tcl),\
	  for corner in slow fast; do for mode in func shift; do \
	    $(TOP_ROUTE_ORFS) run CORNERS=$$corner RUN_SCRIPT=$(COMMON)/final_timing.tcl RUN_LOG_NAME_STEM=6_timing_$${mode}_$$corner TFE_MODE=$$mode || exit 1; \
	  done; done && \
	  $(TOP_ROUTE_ORFS) run RUN_SCRIPT=$(COMMON)/final_checks.tcl RUN_LOG_NAME_STEM=6_checks)

# Pictures of both routed levels
.PHONY: pictures
pictures: slice-final top-final
	$(SLICE_ORFS) run RUN_SCRIPT=$(COMMON)/final_picture.tcl RUN_LOG_NAME_STEM=6_picture
	$(TOP_ORFS) run RUN_SCRIPT=$(COMMON)/final_picture.tcl RUN_LOG_NAME_STEM=6_picture
