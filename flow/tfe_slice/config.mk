# Sense slice (tfe_slice)

export PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export TFE_FLOW = $(PROJECT_ROOT)/flow
export TFE_LEVEL = $(TFE_FLOW)/tfe_slice

export DESIGN_NAME = tfe_slice
export PLATFORM = ihp-sg13g2

SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist

# Sources and constraints
export VERILOG_FILES ?= $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" $(PROJECT_ROOT)/designs/tfe_slice.json))
export SDC_FILE = $(TFE_LEVEL)/flow.sdc
export TFE_SDC = $(SDC_FILE)

# Libraries and corners
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
export ADDITIONAL_GDS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib)
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_CANONICALIZE_TCL = $(TFE_FLOW)/common/canonicalize.tcl
export TFE_KEEP_UNITS = tfe_sample_fifo tfe_mixer tfe_accumulator tfe_node_update tfe_peak_search tfe_sram_256x32 tfe_sram_512x16
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1
export ABC_CLOCK_PERIOD_IN_PS = $(shell sed -nE 's/^create_clock .*-period ([0-9.]+) .*/\1/p' $(PROJECT_ROOT)/constraints/tfe_slice.func.sdc | head -1 | awk '{print $$1 * 1000}')

# Floorplan
export PRE_FLOORPLAN_TCL = $(TFE_LEVEL)/floorplan.tcl
export MAKE_TRACKS = $(TFE_LEVEL)/tracks.tcl
export FASTROUTE_TCL = $(TFE_FLOW)/common/fastroute.tcl
export POST_FLOORPLAN_TCL = $(TFE_FLOW)/common/post_floorplan.tcl
export SKIP_REPAIR_TIE_FANOUT = 1
export MACRO_PLACEMENT_TCL = $(TFE_LEVEL)/macros.tcl
export TAPCELL_TCL = $(TFE_FLOW)/common/rows.tcl
export PDN_TCL = $(TFE_LEVEL)/pdn.tcl
export POST_PDN_TCL = $(TFE_FLOW)/common/reserved_tracks.tcl

# Placement
export PRE_IO_PLACEMENT_TCL = $(TFE_LEVEL)/pins.tcl
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal2 Metal4
export PRE_GLOBAL_PLACE_TCL = $(TFE_FLOW)/common/padding.tcl
# The chains are stitched, then the spare cells are inserted
export POST_GLOBAL_PLACE_TCL = $(TFE_FLOW)/common/spares.tcl
export PRE_RESIZE_TCL = $(TFE_FLOW)/common/padding.tcl
export PRE_DETAIL_PLACE_TCL = $(TFE_FLOW)/common/padding.tcl
export POST_DETAIL_PLACE_TCL = $(TFE_FLOW)/common/supplies.tcl
export PLACE_DENSITY = 0.62
export GPL_ROUTABILITY_DRIVEN = 1
export GPL_TIMING_DRIVEN = 1

# Clock tree and routing
export PRE_CTS_TCL = $(TFE_FLOW)/common/padding.tcl
export PRE_GLOBAL_ROUTE_TCL = $(TFE_FLOW)/common/route_layers.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load \
  -sink_clustering_size $(CTS_CLUSTER_SIZE) -distance_between_buffers $(CTS_BUF_DISTANCE)
# With a hold margin of 0.03 ns the SRAM data pins came out 14 ps short at
# the fast corner once the routes were extracted
export HOLD_SLACK_MARGIN = 0.08
# Repair 15% under the slew and capacitance limits, so that the routed ECO
# finds little left to mend
export SLEW_MARGIN = 15
export CAP_MARGIN = 15
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TFE_FLOW)/common/cts_repair.tcl
export SKIP_ANTENNA_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(TFE_FLOW)/common/route_antennas.tcl
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export POST_DETAIL_ROUTE_TCL = $(TFE_FLOW)/common/route_diodes.tcl
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# Hardened view for the top
export ABSTRACT_SOURCE = 3_place
