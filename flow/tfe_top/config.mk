# Top level (tfe_top)

export PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export TFE_FLOW = $(PROJECT_ROOT)/flow
export TFE_LEVEL = $(TFE_FLOW)/tfe_top

export DESIGN_NAME = tfe_top
export PLATFORM = ihp-sg13g2

SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM = RM_IHPSG13_1P_512x32_c2_bm_bist
SLICE_VIEWS = $(TFE_SLICE_VIEWS)

# Sources and constraints
export VERILOG_FILES ?= $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" $(PROJECT_ROOT)/design.json))
export SDC_FILE = $(TFE_LEVEL)/flow.sdc
export TFE_SDC = $(SDC_FILE)

# Libraries and corners, with the slice as a hardened macro
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM).lef $(SLICE_VIEWS)/tfe_slice.lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM).gds $(wildcard $(SLICE_VIEWS)/6_final.gds)
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib $(SLICE_VIEWS)/tfe_slice_slow.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib $(SLICE_VIEWS)/tfe_slice_fast.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib $(SLICE_VIEWS)/tfe_slice_typ.lib
export CORNERS = slow fast

# Synthesis sees the slice as a black box and needs none of its views, but the
# slice's SRAM wrappers are still read and must find their macros
SLICE_SRAMS = RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist
export LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach sram,$(SRAM) $(SLICE_SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES = tfe_slice
export SYNTH_CANONICALIZE_TCL = $(TFE_FLOW)/common/canonicalize.tcl
export TFE_KEEP_UNITS = tfe_reg_port tfe_regs tfe_slot_scheduler tfe_pen_centroid tfe_frame_writer tfe_sram_512x32
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1
export ABC_CLOCK_PERIOD_IN_PS = $(shell sed -nE 's/^create_clock .*-period ([0-9.]+) .*/\1/p' $(PROJECT_ROOT)/constraints/tfe_top.func.sdc | head -1 | awk '{print $$1 * 1000}')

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
export PLACE_DENSITY = 0.55
export GPL_ROUTABILITY_DRIVEN = 1
export GPL_TIMING_DRIVEN = 1

# Clock tree and routing
export PRE_CTS_TCL = $(TFE_LEVEL)/pre_cts.tcl
export PRE_GLOBAL_ROUTE_TCL = $(TFE_LEVEL)/global_route.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load \
  -sink_clustering_size $(CTS_CLUSTER_SIZE) -distance_between_buffers $(CTS_BUF_DISTANCE)
# Repair with margins at the tree and at global route. The platform's wire
# model underestimates the top's long nets: from global route to the
# extracted routes, a path into the frame stream lost 0.42 ns of setup, the
# delta SRAMs' data pins 0.19 ns of hold at the slow corner, and their slews
# grew 27% past the SRAM's 0.6 ns limit.
export SETUP_SLACK_MARGIN = 0.45
export HOLD_SLACK_MARGIN = 0.2
export SLEW_MARGIN = 30
export CAP_MARGIN = 15
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TFE_FLOW)/common/cts_repair.tcl
export SKIP_ANTENNA_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(TFE_FLOW)/common/route_antennas.tcl
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export POST_DETAIL_ROUTE_TCL = $(TFE_FLOW)/common/route_diodes.tcl
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# Routed ECO
export TFE_ECO_EDITS = $(TFE_LEVEL)/eco_edits.tcl
