# Hand-off views of both levels for chip integration

SHELL := /bin/bash
HANDOFF_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
HANDOFF_FLOW_BUILD ?= $(HANDOFF_ROOT)/build/flow
HANDOFF_OUT ?= $(HANDOFF_ROOT)/build/handoff
HANDOFF_WORK = $(HANDOFF_OUT)/work
HANDOFF_THREADS ?= 4
HANDOFF_CHECK_TIMEOUT ?= 1800
HANDOFF_CORNERS = slow typ fast
HANDOFF_RULE_GATES = trunk_layers padding reserved_tracks

# The flow variant of the top's database. The slice is always the base one.
HANDOFF_TOP_VARIANT ?= base
handoff_variant = $(if $(filter tfe_top,$(1)),$(HANDOFF_TOP_VARIANT),base)
handoff_results = $(HANDOFF_FLOW_BUILD)/$(1)/results/ihp-sg13g2/$(1)/$(call handoff_variant,$(1))
handoff_logs = $(HANDOFF_FLOW_BUILD)/$(1)/logs/ihp-sg13g2/$(1)/$(call handoff_variant,$(1))
handoff_short = $(patsubst $(HANDOFF_ROOT)/%,%,$(1))

# The corners whose SPEF the flow writes. The slice's typical SPEF comes from
# slice-views. The top runs no typical session, so the hand-off extracts it.
HANDOFF_FLOW_SPEF_tfe_slice = slow typ fast
HANDOFF_FLOW_SPEF_tfe_top = slow fast

# One OpenROAD session in the level's own work folder. The top is read with
# the slice's hand-off views, so that both levels hand off the same slice.
handoff_orfs = $(MAKE) -j1 -C $(FLOW_HOME) --no-print-directory NUM_CORES=$(HANDOFF_THREADS) \
  QT_QPA_PLATFORM=offscreen DESIGN_CONFIG=$(HANDOFF_ROOT)/flow/$(1)/config.mk \
  WORK_HOME=$(HANDOFF_WORK)/$(1) TFE_SLICE_VIEWS=$(HANDOFF_OUT)/tfe_slice \
  HANDOFF_SOURCE=$(call handoff_results,$(1)) HANDOFF_DIR=$(HANDOFF_OUT)/$(1) run

.PHONY: handoff handoff-context handoff-slice handoff-top handoff-rules handoff-check handoff-check-fault handoff-spares-fault

handoff: handoff-slice handoff-top handoff-rules
	@echo "handoff: views of tfe_slice and tfe_top in $(HANDOFF_OUT), rule compliance in $(HANDOFF_OUT)/rule-compliance.txt"

# Run one session: level, script, corner, log name, extraction switch,
# further settings, log folder if not the level's. Only the session's own
# progress lines are shown, the rest is in its log.
define handoff_session
start=$$(date +%s); log=$(or $(7),$(HANDOFF_WORK)/$(1))/$(4).log; \
echo "handoff: $(1) $(4)"; \
if ! $(call handoff_orfs,$(1)) RUN_SCRIPT=$(HANDOFF_ROOT)/flow/common/$(2) CORNERS=$(3) \
    RUN_LOG_NAME_STEM=$(4) HANDOFF_EXTRACT=$(5) $(6) > $$log 2>&1; then \
  grep -E '^\[ERROR|^Error' $$log | head -5; echo "FAIL handoff $(1): $(4) failed, see $$log"; exit 1; \
fi; \
grep -E '^(Views|Antenna|Netlists|Abstract|Constraints): ' $$log | sed 's/^/handoff:   /'; \
echo "handoff: $(1) $(4) took $$(( $$(date +%s) - start )) s"
endef

# Copy a file into the hand-off folder and note its source: level, source,
# name in the folder
define handoff_copy
cp $(2) $(HANDOFF_OUT)/$(1)/$(3) && echo "$(3)|copy of $(call handoff_short,$(2))" >> $(HANDOFF_WORK)/$(1)/sources
endef

# List a level's spare cells for metal-only ECOs, with the list's source
define handoff_spares
log=$(HANDOFF_WORK)/$(1)/spare_list.log; \
echo "handoff: $(1) spare list"; \
if ! SPARE_ODB=$(call handoff_results,$(1))/6_final.odb SPARE_LIST=$(HANDOFF_OUT)/$(1)/$(1)_spares.txt \
    openroad -no_init -no_splash -threads 1 -exit $(HANDOFF_ROOT)/flow/common/spare_list.tcl > $$log 2>&1; then \
  grep -E '^\[ERROR' $$log | head -5; echo "FAIL handoff $(1): no spare list, see $$log"; exit 1; \
fi; \
grep '^Spare list: ' $$log | sed 's/^/handoff:   /'; \
echo "$(1)_spares.txt|spare cells of 6_final.odb by instance, cell, origin, orientation and group (flow/common/spare_list.tcl)" >> $(HANDOFF_WORK)/$(1)/sources
endef

# Write every view of one level, then its manifest
define handoff_level
@rm -rf $(HANDOFF_OUT)/$(1) $(HANDOFF_WORK)/$(1)
@results=$(call handoff_results,$(1)); missing=0; \
echo "handoff: $(1) from $(call handoff_short,$(call handoff_results,$(1)))"; \
for file in $$results/6_final.odb $$results/6_final.gds \
    $(foreach corner,$(HANDOFF_FLOW_SPEF_$(1)),$$results/6_final_$(corner).spef) \
    $(HANDOFF_ROOT)/constraints/$(1).func.sdc $(HANDOFF_ROOT)/constraints/$(1).shift.sdc $(2); do \
  if [ ! -s $$file ]; then echo "FAIL handoff $(1): no $$file"; missing=1; fi; \
done; \
for corner in $(HANDOFF_FLOW_SPEF_$(1)); do \
  if [ -s $$results/6_final_$$corner.spef ] && [ $$results/6_final_$$corner.spef -ot $$results/6_final.odb ]; then \
    echo "FAIL handoff $(1): 6_final_$$corner.spef is older than 6_final.odb, so it was not extracted from it"; missing=1; \
  fi; \
done; \
if [ $$results/5_route.odb -nt $$results/6_final.odb ]; then \
  echo "handoff: note that $(1)'s 5_route.odb is newer than its 6_final.odb, so the final stage has not run on the latest route"; \
fi; \
[ $$missing -eq 0 ]
@mkdir -p $(HANDOFF_OUT)/$(1) $(HANDOFF_WORK)/$(1)
@$(call handoff_copy,$(1),$(call handoff_results,$(1))/6_final.gds,$(1).gds) && \
$(foreach corner,$(HANDOFF_FLOW_SPEF_$(1)),$(call handoff_copy,$(1),$(call handoff_results,$(1))/6_final_$(corner).spef,$(1)_$(corner).spef) &&) true
@$(call handoff_session,$(1),handoff_abstract.tcl,typ,handoff_abstract,0); \
echo "$(1).lef|pins of write_abstract_lef of 6_final.odb with antenna areas of the cell pins on each port's net, obstructions over the outline less a corridor at each reserved Metal5 track and, in a keep-out, less all but the block's own shapes (flow/common/handoff_abstract.tcl)" >> $(HANDOFF_WORK)/$(1)/sources; \
echo "$(1).v|write_verilog of 6_final.odb without fill, tap and decap cells, antenna diodes kept (flow/common/handoff_abstract.tcl)" >> $(HANDOFF_WORK)/$(1)/sources; \
echo "$(1).pg.v|write_verilog -include_pwr_gnd of 6_final.odb with every cell (flow/common/handoff_abstract.tcl)" >> $(HANDOFF_WORK)/$(1)/sources
@$(foreach corner,$(HANDOFF_CORNERS),\
  $(call handoff_session,$(1),handoff_views.tcl,$(corner),handoff_views_$(corner),$(if $(filter $(corner),$(HANDOFF_FLOW_SPEF_$(1))),0,1),$(HANDOFF_VIEWS_$(1))); \
  echo "$(1)_$(corner)_late.lib|write_timing_model of 6_final.odb at the $(corner) corner alone, $(HANDOFF_INPUTS_$(1)), $(1)_$(corner).spef$(if $(filter tfe_top,$(1)), with the slice's early and late views), every cell and net delay annotated at the func SDC's early derate for the shortest paths and its late derate for the longest, each output's delay tables matched to its routed net at the SDC's load, clock tree paths to the earliest and latest sink with the slice's own tree, boundary limits of the port cells, supplies as pg_pin (flow/common/handoff_views.tcl)" >> $(HANDOFF_WORK)/$(1)/sources; \
  echo "$(1)_$(corner)_early.lib|$(1)_$(corner)_late.lib with the output arcs of a second write_timing_model with every delay at the early derate (flow/common/handoff_views.tcl)" >> $(HANDOFF_WORK)/$(1)/sources; \
  $(if $(filter $(corner),$(HANDOFF_FLOW_SPEF_$(1))),,echo "$(1)_$(corner).spef|extracted from 6_final.odb by the hand-off with flow/common/final_parasitics.tcl, since the flow writes no $(corner) SPEF for $(1)" >> $(HANDOFF_WORK)/$(1)/sources;))
@$(foreach mode,func shift,\
  pids=""; for corner in $(HANDOFF_CORNERS); do \
    ( $(call handoff_session,$(1),handoff_views.tcl,$$corner,handoff_sdc_$(mode)_$$corner,0,HANDOFF_MODE=$(mode) NUM_CORES=1) ) & \
    pids="$$pids $$!"; \
  done; \
  failed=0; for pid in $$pids; do wait $$pid || failed=1; done; \
  [ $$failed -eq 0 ] || exit 1; \
  $(foreach corner,$(HANDOFF_CORNERS),\
    echo "$(1)_$(corner).$(mode).sdc|write_sdc after constraints/$(1).$(mode).sdc on 6_final.odb and $(1)_$(corner).spef at the $(corner) corner alone with the clock tree propagated, each port budget counted from the clock edge at the block's clock pin with its reference register's arrival at this corner (flow/common/handoff_views.tcl)" >> $(HANDOFF_WORK)/$(1)/sources;))
@$(call handoff_spares,$(1))
@$(call handoff_manifest,$(1))
endef

# Write the manifest: each file with its size, hash and source. A file
# missing, empty or not listed fails.
define handoff_manifest
folder=$(HANDOFF_OUT)/$(1); manifest=$$folder/MANIFEST.txt; failed=0; \
odb=$(call handoff_results,$(1))/6_final.odb; \
commit=$$(git -C $(HANDOFF_ROOT) rev-parse HEAD); \
changed=$$(git -C $(HANDOFF_ROOT) status --porcelain | wc -l); \
{ echo "Hand-off views of $(1)"; \
  echo "Source: $(call handoff_short,$(call handoff_results,$(1)))/6_final.odb, dated $$(date -u -r $$odb '+%Y-%m-%d %H:%M:%S UTC')"; \
  echo "Commit: $$commit, $$([ $$changed -eq 0 ] && echo 'tree clean' || echo "tree not clean ($$changed paths changed or untracked)")"; \
  echo "Written: $$(date -u '+%Y-%m-%d %H:%M:%S UTC')"; \
  echo; \
  printf '%-26s %11s  %-64s  %s\n' file bytes sha256 source; \
} > $$manifest.part; \
while IFS='|' read -r name source; do \
  if [ ! -s $$folder/$$name ]; then echo "FAIL handoff $(1): $$name was not written"; failed=1; continue; fi; \
  printf '%-26s %11d  %-64s  %s\n' $$name $$(stat -c %s $$folder/$$name) $$(sha256sum $$folder/$$name | cut -c1-64) "$$source" >> $$manifest.part; \
done < $(HANDOFF_WORK)/$(1)/sources; \
for file in $$folder/*; do \
  name=$$(basename $$file); \
  [ $$name = MANIFEST.txt.part ] || grep -q "^$$name|" $(HANDOFF_WORK)/$(1)/sources || { echo "FAIL handoff $(1): $$name has no source"; failed=1; }; \
done; \
if [ $$failed -ne 0 ]; then rm -f $$manifest.part; exit 1; fi; \
mv $$manifest.part $$manifest; \
echo "handoff: $(1) manifest $(call handoff_short,$(HANDOFF_OUT)/$(1))/MANIFEST.txt"; \
tail -n +7 $$manifest | awk '{printf "handoff:   %-26s %11d\n", $$1, $$2}'
endef

# The slice's views are timed with the slews that the top's routed database
# gives at the slice's pins. Those are taken in a session of the top a
# corner, which reads the slice's flow views as the top's flow did.
HANDOFF_CONTEXT_DIR = $(HANDOFF_WORK)/context
HANDOFF_VIEWS_tfe_slice = HANDOFF_SLEWS=$(HANDOFF_CONTEXT_DIR)/slews_$(corner).txt
HANDOFF_INPUTS_tfe_slice = func SDC with each input at the slews of tfe_top's routed database at the slice's pins (the slowest of the four instances for the longest paths and the fastest for the shortest)
HANDOFF_INPUTS_tfe_top = func SDC with its driving cells, their delays into the pins' own capacitance taken off the wires from the inputs

handoff-context:
	@rm -rf $(HANDOFF_CONTEXT_DIR) && mkdir -p $(HANDOFF_CONTEXT_DIR)
	@$(foreach corner,$(filter $(HANDOFF_FLOW_SPEF_tfe_top),$(HANDOFF_CORNERS)),ln -s $(call handoff_results,tfe_top)/6_final_$(corner).spef $(HANDOFF_CONTEXT_DIR)/tfe_top_$(corner).spef &&) true
	@$(foreach corner,$(HANDOFF_CORNERS),\
	  $(call handoff_session,tfe_top,handoff_views.tcl,$(corner),handoff_context_$(corner),$(if $(filter $(corner),$(HANDOFF_FLOW_SPEF_tfe_top)),0,1),\
	    WORK_HOME=$(HANDOFF_CONTEXT_DIR) HANDOFF_DIR=$(HANDOFF_CONTEXT_DIR) TFE_SLICE_VIEWS=$(call handoff_results,tfe_slice) HANDOFF_CONTEXT=$(HANDOFF_CONTEXT_DIR)/slews_$(corner).txt,$(HANDOFF_CONTEXT_DIR));)

handoff-slice: handoff-context
	$(call handoff_level,tfe_slice)

# The top also needs the slice's hand-off views, whose Liberty times the
# slice instances and whose LEF gives the antenna areas of their pins
handoff-top: handoff-slice
	$(call handoff_level,tfe_top,$(addprefix $(HANDOFF_OUT)/tfe_slice/,tfe_slice.lef $(foreach corner,$(HANDOFF_CORNERS),tfe_slice_$(corner)_early.lib tfe_slice_$(corner)_late.lib)))

# Rule compliance from the routed checks of both levels
handoff-rules:
	@mkdir -p $(HANDOFF_OUT)
	@HANDOFF_ROOT=$(HANDOFF_ROOT) HANDOFF_GATES="$(HANDOFF_RULE_GATES)" \
	  HANDOFF_LEVELS="tfe_slice:$(call handoff_results,tfe_slice):$(call handoff_logs,tfe_slice) tfe_top:$(call handoff_results,tfe_top):$(call handoff_logs,tfe_top)" \
	  tclsh $(HANDOFF_ROOT)/flow/common/handoff_rules.tcl $(HANDOFF_OUT)/rule-compliance.txt

# Checks of the views: the top's as a black box against the flat block,
# each level's abstract against its routed database, and each hand-off SDC
# against the project's SDC
HANDOFF_CHECK = $(HANDOFF_OUT)/check
HANDOFF_CHECK_LIMIT ?= 0.050
# A black box's earliest and latest clock arrival may lie this far from
# flat timing's, the hold uncertainty of the constraints. The port budgets
# leave that much for the clock at the far side of a port, and anyone who
# balances a tree to the views' clock tree paths spends their error there.
HANDOFF_CHECK_TREE_LIMIT ?= 0.050
HANDOFF_CHECK_SCRIPT = $(HANDOFF_ROOT)/scripts/check_handoff.tcl
HANDOFF_CHECK_OPENROAD = timeout $(HANDOFF_CHECK_TIMEOUT) openroad -no_init -no_splash -threads 2 -exit $(HANDOFF_CHECK_SCRIPT)
HANDOFF_CHECK_OPENROAD_ONE = timeout $(HANDOFF_CHECK_TIMEOUT) openroad -no_init -no_splash -threads 1 -exit $(HANDOFF_CHECK_SCRIPT)
HANDOFF_CHECK_STA = timeout $(HANDOFF_CHECK_TIMEOUT) sta -no_init -no_splash -threads 2 -exit $(HANDOFF_CHECK_SCRIPT)
HANDOFF_CHECK_FLAT = FLAT_TOP_VERILOG=$(call handoff_results,tfe_top)/6_final.v \
  FLAT_TOP_SPEF=$(call handoff_results,tfe_top)/6_final_$$item.spef \
  FLAT_SLICE_VERILOG=$(call handoff_results,tfe_slice)/6_final.v \
  FLAT_SLICE_SPEF=$(call handoff_results,tfe_slice)/6_final_$$item.spef FLAT_DEV=0
HANDOFF_CHECK_SDC_CASES = tfe_slice.func tfe_slice.shift tfe_top.func tfe_top.shift
HANDOFF_CHECK_SDC_CORNERS = slow typ fast

# Run one check session: settings, tool, part, case (a corner, a level, or
# level, mode and corner), output folder. It passes only with a verdict
# line of its own and a zero exit.
define handoff_check_session
item=$(4); log=$(5)/$(3)_$$item.log; start=$$(date +%s); \
echo "handoff-check: $(3) $$item"; \
$(1) CHECK_PART=$(3) CHECK_CASE=$$item CHECK_OUT=$(5) CHECK_HANDOFF=$(HANDOFF_OUT) \
  CHECK_FLOW_BUILD=$(HANDOFF_FLOW_BUILD) CHECK_RESULTS="$(foreach level,tfe_slice tfe_top,$(level)=$(call handoff_results,$(level)))" \
  CHECK_LIMIT=$(HANDOFF_CHECK_LIMIT) CHECK_TREE_LIMIT=$(HANDOFF_CHECK_TREE_LIMIT) $(2) > $$log 2>&1; status=$$?; \
grep -E '^(PASS|FAIL|Clock tree|Constraints|corner |slow |fast )' $$log | sed "s/^/handoff-check: /"; \
if [ $$status -eq 124 ]; then \
  echo "FAIL handoff check $(3) $$item: timed out after $(HANDOFF_CHECK_TIMEOUT) s"; \
elif grep -q "^FAIL handoff check $(3) $$item:" $$log; then \
  status=1; \
elif [ $$status -ne 0 ] || ! grep -q "^PASS handoff check $(3) $$item$$" $$log; then \
  echo "FAIL handoff check $(3) $$item: no verdict of its own (exit $$status, see $$log)"; status=1; \
fi; \
echo "handoff-check: $(3) $$item took $$(( $$(date +%s) - start )) s"
endef

handoff-check:
	@rm -rf $(HANDOFF_CHECK) && mkdir -p $(HANDOFF_CHECK)
	@for corner in slow fast; do \
	  $(call handoff_check_session,,$(HANDOFF_CHECK_OPENROAD),blackbox,$$corner,$(HANDOFF_CHECK)); \
	  [ $$status -eq 0 ] || exit 1; \
	done
	@for corner in slow fast; do \
	  ( $(call handoff_check_session,$(HANDOFF_CHECK_FLAT),$(HANDOFF_CHECK_STA),flat,$$corner,$(HANDOFF_CHECK)); exit $$status ) & \
	  eval pid_$$corner=$$!; \
	done; \
	failed=0; wait $$pid_slow || failed=1; wait $$pid_fast || failed=1; \
	[ $$failed -eq 0 ] || echo "FAIL handoff-check: flat timing of the arcs, see $(HANDOFF_CHECK)"; \
	exit $$failed
	@pids=""; for level in tfe_slice tfe_top; do \
	  ( $(call handoff_check_session,,$(HANDOFF_CHECK_OPENROAD_ONE),abstract,$$level,$(HANDOFF_CHECK)); exit $$status ) & \
	  pids="$$pids $$!"; \
	done; \
	failed=0; for pid in $$pids; do wait $$pid || failed=1; done; \
	[ $$failed -eq 0 ] || echo "FAIL handoff-check: abstracts, see $(HANDOFF_CHECK)"; \
	exit $$failed
	@pids=""; for sdc in $(HANDOFF_CHECK_SDC_CASES); do \
	  ( for corner in $(HANDOFF_CHECK_SDC_CORNERS); do \
	      for part in sdc_project sdc_handoff; do \
	        $(call handoff_check_session,,$(HANDOFF_CHECK_OPENROAD_ONE),$${part},$$sdc.$$corner,$(HANDOFF_CHECK)); \
	        [ $$status -eq 0 ] || exit 1; \
	      done; \
	    done ) & \
	  pids="$$pids $$!"; \
	done; \
	failed=0; for pid in $$pids; do wait $$pid || failed=1; done; \
	[ $$failed -eq 0 ] || echo "FAIL handoff-check: hand-off SDCs, see $(HANDOFF_CHECK)"; \
	exit $$failed
	@{ echo "Black-box view of tfe_top against the flat block, both with the hand-off SDC of the corner (slack in ns, difference = black box - flat)"; \
	  printf "%-5s %-5s %-32s %9s %9s %10s\n" corner check arc "black box" flat difference; \
	  cat $(HANDOFF_CHECK)/table_slow.txt $(HANDOFF_CHECK)/table_fast.txt 2>/dev/null; \
	  echo; for corner in slow fast; do \
	    grep -h '^PASS optimism' $(HANDOFF_CHECK)/flat_$$corner.log | sed "s/^PASS optimism: /  $$corner corner, /"; \
	  done; \
	  echo; echo "Clock latency from the ports to the earliest and latest sink, black box against flat (limit $(HANDOFF_CHECK_TREE_LIMIT) ns)"; \
	  grep -h '^PASS clock_tree: ' $(HANDOFF_CHECK)/flat_{slow,fast}.log | sed 's/^PASS clock_tree: /  /'; \
	  grep -h '^PASS clock_tree_order: ' $(HANDOFF_CHECK)/blackbox_{slow,fast}.log | sed 's/^PASS clock_tree_order: /  /'; \
	  echo; for corner in slow fast; do \
	    grep -h '^PASS report' $(HANDOFF_CHECK)/blackbox_$$corner.log | sed "s/^PASS report: /  black box, $$corner corner, /"; \
	  done; \
	  echo; echo "Abstracts against the routed databases"; \
	  for level in tfe_slice tfe_top; do \
	    grep -hE '^PASS (lef_pins|corridors|corridor_shapes|coverage|obstruction|keepout|keepout_open):' $(HANDOFF_CHECK)/abstract_$$level.log \
	      | sed "s/^PASS \([a-z_]*\): /  $$level, \1, /"; \
	  done; \
	  echo; echo "Hand-off SDCs of each corner read alone against the project's SDCs at that corner"; \
	  for sdc in $(HANDOFF_CHECK_SDC_CASES); do for corner in $(HANDOFF_CHECK_SDC_CORNERS); do \
	    grep -hE '^PASS sdc_(slack|ports): ' $(HANDOFF_CHECK)/sdc_handoff_$$sdc.$$corner.log | sed "s/^PASS [a-z_]*: /  $$sdc.$$corner, /"; \
	  done; done; \
	} > $(HANDOFF_CHECK)/summary.txt; \
	cat $(HANDOFF_CHECK)/summary.txt; \
	flagged=$$(grep -c 'FLAG$$' $(HANDOFF_CHECK)/summary.txt); \
	echo "handoff-check: $$flagged arcs differ by more than $(HANDOFF_CHECK_LIMIT) ns"; \
	echo "PASS handoff-check: the views were read and timed at both corners with the hand-off SDC of each, no compared arc of the black box is more optimistic than flat, its clock latencies lie within $(HANDOFF_CHECK_TREE_LIMIT) ns of flat, the abstracts match their routed databases, and the hand-off SDCs stand alone with the project's slacks at every port"

# Run one fault: the check that must fail, the part, the case, the setting
# that breaks it
define handoff_check_fault
@mkdir -p $(HANDOFF_CHECK)/faults/$(1)
@echo 'handoff-check: fault for the $(1) check, $(4)'; \
$(call handoff_check_session,$(4),$(HANDOFF_CHECK_OPENROAD),$(2),$(3),$(HANDOFF_CHECK)/faults/$(1)); \
if [ $$status -ne 0 ] && grep -q "^FAIL $(1):" $(HANDOFF_CHECK)/faults/$(1)/$(2)_$(3).log; then \
  echo "handoff-check: fault for the $(1) check caught"; touch $(HANDOFF_CHECK)/faults/$(1)/caught; \
else \
  echo "handoff-check: fault for the $(1) check NOT caught"; \
fi
endef

HANDOFF_FAULTS = liberty_corner lef input corridors sdc_standalone sdc_ports optimism clock_tree_order clock_tree
HANDOFF_FAULT_RECORD = CHECK_RECORD=$(HANDOFF_CHECK)/faults/sdc_project/sdc_project_tfe_slice.func.slow.txt
HANDOFF_FAULT_NOMINAL = CHECK_LIBERTY=$(HANDOFF_WORK)/tfe_top/results/ihp-sg13g2/tfe_top/base/tfe_top_$${item}_nominal.lib
HANDOFF_FAULT_TREE = CHECK_LIBERTY=$(HANDOFF_CHECK)/faults/clock_tree/tfe_top_fast_late.lib \
  CHECK_LIBERTY_EARLY=$(HANDOFF_CHECK)/faults/clock_tree/tfe_top_fast_early.lib

# Move core_clk's latest rising clock tree path in a view to 0.1 ns, twice
# the check's limit, before its earliest path (earliest) or its own value
# (latest)
handoff_fault_tree = awk -v base=$(1) '/^    pin\(/{clock = /"core_clk"/} \
  clock && /timing_type : (min|max)_clock_tree_path;/{bound = /min_clock/ ? "min" : "max"} \
  clock && bound != "" && /cell_rise\(/{rise = 1} \
  rise && /values\(/{split($$0, parts, "\""); \
    if (bound == "min") earliest = parts[2]; \
    else sub(/values\("[^"]*"\)/, sprintf("values(\"%.5f\")", (base == "earliest" ? earliest : parts[2]) - 0.1)); \
    rise = 0; bound = ""} {print}'

# Must fail: the slow late view read for the fast corner, the abstract
# without its pins, a Liberty that is not there, the top's abstract with
# Metal5 obstructed over the corridors, the project's SDC handed off as it
# is, the slice's hand-off SDC with its budgets not counted from the clock
# pins, the top's views written without the derates at both corners, the
# fast late view with core_clk's latest rising clock tree path below its
# earliest, and the fast views with that path 0.1 ns off flat timing
handoff-check-fault:
	@rm -rf $(HANDOFF_CHECK)/faults && mkdir -p $(HANDOFF_CHECK)/faults/sdc_project $(HANDOFF_CHECK)/faults/clock_tree_order $(HANDOFF_CHECK)/faults/clock_tree
	@awk '/^  PIN /{skip=1} !skip{print} /^  END /{skip=0}' $(HANDOFF_OUT)/tfe_top/tfe_top.lef > $(HANDOFF_CHECK)/faults/no_pins.lef
	@awk '/^  SIZE /{width = $$2; height = $$4} /^  OBS/{obs = 1} \
	  obs && /^    LAYER /{metal5 = ($$2 == "Metal5"); print; if (metal5) printf "     RECT  0 0 %s %s ;\n", width, height; next} \
	  obs && metal5 && /^     RECT /{next} {print}' $(HANDOFF_OUT)/tfe_top/tfe_top.lef > $(HANDOFF_CHECK)/faults/corridors_closed.lef
	@$(call handoff_fault_tree,earliest) $(HANDOFF_OUT)/tfe_top/tfe_top_fast_late.lib > $(HANDOFF_CHECK)/faults/clock_tree_order/tfe_top_fast_late.lib
	@for side in late early; do \
	  $(call handoff_fault_tree,latest) $(HANDOFF_OUT)/tfe_top/tfe_top_fast_$$side.lib > $(HANDOFF_CHECK)/faults/clock_tree/tfe_top_fast_$$side.lib; \
	done
	$(call handoff_check_fault,liberty_corner,blackbox,fast,CHECK_LIBERTY=$(HANDOFF_OUT)/tfe_top/tfe_top_slow_late.lib)
	$(call handoff_check_fault,lef,blackbox,slow,CHECK_LEF=$(HANDOFF_CHECK)/faults/no_pins.lef)
	$(call handoff_check_fault,input,blackbox,slow,CHECK_LIBERTY=$(HANDOFF_CHECK)/faults/tfe_top_missing.lib)
	$(call handoff_check_fault,corridors,abstract,tfe_top,CHECK_LEF=$(HANDOFF_CHECK)/faults/corridors_closed.lef)
	$(call handoff_check_fault,clock_tree_order,blackbox,fast,CHECK_LIBERTY=$(HANDOFF_CHECK)/faults/clock_tree_order/tfe_top_fast_late.lib CHECK_LIBERTY_EARLY=$(HANDOFF_OUT)/tfe_top/tfe_top_fast_early.lib)
	@$(call handoff_check_session,,$(HANDOFF_CHECK_OPENROAD),sdc_project,tfe_slice.func.slow,$(HANDOFF_CHECK)/faults/sdc_project)
	@{ head -1 $(HANDOFF_OUT)/tfe_slice/tfe_slice_slow.func.sdc; \
	  sed -E 's/ -reference_pin \[get_pins \{[^}]*\}\]//' $(HANDOFF_CHECK)/faults/sdc_project/project_tfe_slice.func.slow.sdc; \
	} > $(HANDOFF_CHECK)/faults/no_reference.sdc
	$(call handoff_check_fault,sdc_standalone,sdc_handoff,tfe_slice.func.slow,$(HANDOFF_FAULT_RECORD) CHECK_SDC=$(HANDOFF_ROOT)/constraints/tfe_slice.func.sdc)
	$(call handoff_check_fault,sdc_ports,sdc_handoff,tfe_slice.func.slow,$(HANDOFF_FAULT_RECORD) CHECK_SDC=$(HANDOFF_CHECK)/faults/no_reference.sdc)
	@mkdir -p $(HANDOFF_CHECK)/faults/optimism
	@echo 'handoff-check: fault for the optimism check, the views written without the derates'; \
	for corner in slow fast; do \
	  ( $(call handoff_check_session,$(HANDOFF_FAULT_NOMINAL),$(HANDOFF_CHECK_OPENROAD),blackbox,$$corner,$(HANDOFF_CHECK)/faults/optimism); \
	    [ $$status -eq 0 ] || exit 1; \
	    $(call handoff_check_session,$(HANDOFF_CHECK_FLAT),$(HANDOFF_CHECK_STA),flat,$$corner,$(HANDOFF_CHECK)/faults/optimism); \
	    [ $$status -ne 0 ] && grep -q '^FAIL optimism:' $(HANDOFF_CHECK)/faults/optimism/flat_$$corner.log ) & \
	  eval pid_$$corner=$$!; \
	done; \
	caught=0; wait $$pid_slow && caught=$$((caught + 1)); wait $$pid_fast && caught=$$((caught + 1)); \
	if [ $$caught -eq 2 ]; then \
	  echo "handoff-check: fault for the optimism check caught at both corners"; touch $(HANDOFF_CHECK)/faults/optimism/caught; \
	else \
	  echo "handoff-check: fault for the optimism check NOT caught at both corners"; \
	fi
	@echo 'handoff-check: fault for the clock_tree check, the fast views with the latest rising clock tree path of core_clk 0.1 ns early'; \
	( $(call handoff_check_session,$(HANDOFF_FAULT_TREE),$(HANDOFF_CHECK_OPENROAD),blackbox,fast,$(HANDOFF_CHECK)/faults/clock_tree); \
	  [ $$status -eq 0 ] || exit 1; \
	  $(call handoff_check_session,$(HANDOFF_CHECK_FLAT),$(HANDOFF_CHECK_STA),flat,fast,$(HANDOFF_CHECK)/faults/clock_tree); \
	  [ $$status -ne 0 ] && grep -q '^FAIL clock_tree:' $(HANDOFF_CHECK)/faults/clock_tree/flat_fast.log ); \
	if [ $$? -eq 0 ]; then \
	  echo "handoff-check: fault for the clock_tree check caught"; touch $(HANDOFF_CHECK)/faults/clock_tree/caught; \
	else \
	  echo "handoff-check: fault for the clock_tree check NOT caught"; \
	fi
	@caught=0; for fault in $(HANDOFF_FAULTS); do [ -f $(HANDOFF_CHECK)/faults/$$fault/caught ] && caught=$$((caught + 1)); done; \
	if [ $$caught -eq $(words $(HANDOFF_FAULTS)) ]; then \
	  echo "handoff-check: every fault caught, so this target fails as it must"; exit 1; \
	fi; \
	echo "handoff-check: a fault went through"

# Must fail: the spare list read from the slice's floorplan, which holds no
# spare cells
handoff-spares-fault:
	@mkdir -p $(HANDOFF_CHECK)/faults/spares
	@log=$(HANDOFF_CHECK)/faults/spares/spare_list.log; \
	SPARE_ODB=$(call handoff_results,tfe_slice)/2_floorplan.odb SPARE_LIST=$(HANDOFF_CHECK)/faults/spares/tfe_slice_spares.txt \
	  openroad -no_init -no_splash -threads 1 -exit $(HANDOFF_ROOT)/flow/common/spare_list.tcl > $$log 2>&1; \
	if grep -q 'FLW-0980' $$log; then \
	  echo "handoff-spares-fault: no spare cells found, so this target fails as it must"; exit 1; \
	fi; \
	echo "handoff-spares-fault: a spare list was written from a database without spares"
