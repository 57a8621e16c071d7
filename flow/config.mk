export DESIGN_NAME = kediri_dce
export DESIGN_NICKNAME = kediri_dce
export PLATFORM = ihp-sg13g2

FLOW_DIR := $(abspath $(dir $(DESIGN_CONFIG)))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

# TOOLS
export OPENROAD_EXE := $(shell command -v openroad)
export OPENSTA_EXE := $(shell command -v sta)
export YOSYS_EXE := $(shell command -v yosys)

# SOURCES
export VERILOG_FILES ?= $(addprefix $(PROJECT_DIR)/,$(shell python3 -c "import json; print(' '.join(json.load(open('$(PROJECT_DIR)/design.json'))['files']))"))
export SDC_FILE = $(PROJECT_DIR)/constraints/kediri_dce.sdc
export KD_SDC_FILE = $(SDC_FILE)
export SCAN_ENABLE_FREE = 1

# MACROS
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_2P_512x32_c2_bm_bist \
              RM_IHPSG13_2P_256x32_c2_bm_bist \
              RM_IHPSG13_1P_256x64_c2_bm_bist \
              RM_IHPSG13_1P_256x48_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)
export ADDITIONAL_GDS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(macro).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)

# CORNERS
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)
export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(ADDITIONAL_TYP_LIBS)
export LIB_FILES = $(SLOW_LIB_FILES)

# SYNTHESIS
export SYNTH_SCRIPT = $(FLOW_DIR)/synth.tcl
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8333

# FLOORPLAN
# Cell area in um2 of the scan netlist with the ties and mouth buffers of the
# floorplan, from the latest floorplan. The outline grows it by 1.2 for the
# tree and repair cells and adds the macros at 53%.
export KD_CELL_AREA = 354000
export KD_CELL_GROWTH = 1.2
export KD_UTILIZATION = 0.53
export KD_ASPECT = 2.0
export KD_MARGIN = 17.5
export KD_MATCH_CHANNEL = 150
export KD_BANK_CHANNEL = 100
export KD_BANK_SIDE = 5
export KD_MACRO_GAP = 2.4
export KD_PAIR_PASSAGE = 100
export KD_EAST_STRIP = 250
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/outline.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export POST_TAPCELL_TCL = $(FLOW_DIR)/channels.tcl
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export REMOVE_ABC_BUFFERS = 1
export PRE_RESIZE_TCL = $(FLOW_DIR)/estimates.tcl
export SKIP_REPAIR_TIE_FANOUT = 1
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal2

# PLACEMENT
# The logic takes only a fifth of the room that the macros leave. At a
# density of 0.53 it packed into one block between the west macros and the
# bank column, whose routing overflowed while the west half stayed empty.
export PLACE_DENSITY = 0.45
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 0
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 0
export DONT_BUFFER_PORTS = 0
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/post_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/post_place.tcl
export SCAN_CHAINS = 8

# SPARE CELLS
# One cluster for each square of about KD_SPARE_PITCH um that holds at least
# KD_SPARE_MIN_CELLS logic cells after global placement, and more where
# logic lies farther than KD_SPARE_REACH um from every cluster. A pair A/B
# alternates between the squares like a checkerboard. The mix is derived in
# the specification's spare cell section.
export KD_SPARE_PITCH = 250
export KD_SPARE_MIN_CELLS = 150
export KD_SPARE_REACH = 350
export KD_SPARE_CELLS = sg13g2_inv_1 sg13g2_inv_1 sg13g2_nand2_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_nor2_1 \
                        sg13g2_and2_1/sg13g2_or2_1 sg13g2_a21oi_1/sg13g2_o21ai_1 sg13g2_mux2_1 \
                        sg13g2_xor2_1/sg13g2_xnor2_1 sg13g2_buf_2 sg13g2_sdfrbpq_1 sg13g2_antennanp
export SETUP_SLACK_MARGIN = 0.1
export HOLD_SLACK_MARGIN = 0.05
export TNS_END_PERCENT = 100

# CLOCK TREE
# A clock gate whose flops span more than this half-perimeter in um, or
# number more than this count, is cloned near each group of them before the
# tree is built. A gated tree of 48 flops keeps its root at 8 loads or fewer
# without branch-point buffers, which delay every level.
export KD_GATE_SPAN = 300
export KD_GATE_SINKS = 48
# The designed tree (flow/clock_trunk.tcl, the specification's clock tree
# section) splits a trunk of buf_16 steps of at most 400 um 2, 4 and 4 ways
# into 32 taps of at most 8 heads each. KD_CLOCK_TREE = builder gives the
# tree builder the whole tree, with the trims of flow/clock_trim.tcl, as in
# release 1.0.
export KD_CLOCK_TREE ?= designed
export KD_TRUNK_SPLITS = 2 4 4
export KD_TRUNK_STEP = 400
export KD_TRUNK_BUFFER = sg13g2_buf_16
export KD_TAP_HEADS = 8
export KD_MACRO_CROSSING = 400
export KD_HEAD_BUFFER = sg13g2_buf_1
export KD_SRAM_HEAD_BUFFER = sg13g2_buf_1
export KD_SRAM_TUNE_CELLS = sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1 sg13g2_dlygate4sd1_1
# The trunk nets from the pin to the taps route at twice the width and
# spacing of Metal2 to Metal5 when KD_TRUNK_NDR is 1.
export KD_TRUNK_NDR ?= 1
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 300
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size $(CTS_CLUSTER_SIZE) \
                  -distance_between_buffers $(CTS_BUF_DISTANCE) -apply_ndr none
export PRE_CTS_TCL = $(FLOW_DIR)/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl

# ROUTING
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/estimates.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/post_global_route.tcl
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/pre_route.tcl
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
