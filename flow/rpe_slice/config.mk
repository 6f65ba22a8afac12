export PLATFORM = ihp-sg13g2
export DESIGN_NAME = rpe_slice
export DESIGN_NICKNAME = rpe_slice

PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))/../..)
SLICE_FLOW_DIR = $(PROJECT_DIR)/flow/rpe_slice
COMMON_FLOW_DIR = $(PROJECT_DIR)/flow/common

export NUM_CORES ?= 8

# macros
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM = RM_IHPSG13_2P_256x32_c2_bm_bist
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_LIBS = $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM).gds

# corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib
export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(ADDITIONAL_LIBS)
export LIB_FILES = $(TYP_LIB_FILES)

# constraints
# shift paths need hold repair too, so the flow's copy of the SDC leaves scan_en and test_mode free
export SDC_FILE = $(WORK_HOME)/rpe_slice_flow.sdc
$(SDC_FILE): $(PROJECT_DIR)/constraints/rpe_slice.sdc
	mkdir -p $(dir $@)
	sed '/^set_case_analysis/d' $< > $@

# synthesis
SLICE_RTL = rpe_pkg rpe_gf_mul rpe_clock_gate rpe_sram_2p rpe_slice_staging rpe_slice
SLICE_RTL_DIR ?= $(PROJECT_DIR)/rtl
export VERILOG_FILES = $(foreach module,$(SLICE_RTL),$(SLICE_RTL_DIR)/$(module).sv)
export SYNTH_HDL_FRONTEND = slang
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 7500

# floorplan
# the SRAM column (four SRAMs of 702.83 x 136.97 um and two 100 um bands) is 771 um tall with its
# 10 um halos and takes 433,600 um2 of the core. the scan-replaced netlist has 258,700 um2 of
# standard cells, which need 462,000 um2 at 56%, so the core is 895,600 um2. a die width of 1.3
# times the height less 40 um keeps the planned top (300 um spine, 145 um south band, 20 um channel,
# 10 um edges) 1.3 times wider than tall. on the site and row grid that is 1,066.56 x 850.50 um.
export DIE_AREA = 0 0 1066.56 850.5
export CORE_AREA = 2.4 3.78 1064.16 846.72
export REMOVE_ABC_BUFFERS = 1
export MAKE_TRACKS = $(COMMON_FLOW_DIR)/make_tracks.tcl
export FASTROUTE_TCL = $(COMMON_FLOW_DIR)/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export POST_FLOORPLAN_TCL = $(SLICE_FLOW_DIR)/floorplan.tcl
export MACRO_PLACE_HALO = 10 10
export TAPCELL_TCL = $(SLICE_FLOW_DIR)/rows.tcl
export PDN_TCL = $(SLICE_FLOW_DIR)/pdn.tcl

# placement
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(COMMON_FLOW_DIR)/scan_stitch.tcl
export PRE_RESIZE_TCL = $(COMMON_FLOW_DIR)/ties.tcl
# spare islands (specification, Spare cells): eight in the logic column, two in each band and three
# in the strip above the column. the sites around drain_err and the partial blockage stay free for
# the late change. at depth 8 drain_err lies at the strip's east end (656, 779 um in run R17), so
# the strip's islands keep to its west part
export POST_GLOBAL_PLACE_TCL = $(COMMON_FLOW_DIR)/spares.tcl
export SPARE_HALO = $(firstword $(MACRO_PLACE_HALO))
export SPARE_ISLANDS = 802 115 977 115 802 335 977 335 802 555 977 555 802 730 977 790 \
  175 191 530 191 175 577 530 577 120 811 300 811 480 811
export CAP_MARGIN = 10
export SCAN_MAX_LENGTH = 600
export IO_PLACER_H = Metal3 Metal5
export IO_PLACER_V = Metal4
# pins 9 um apart on each layer do not fit on Metal3 alone, so both layers take about half
export PLACE_PINS_ARGS = -exclude left:* -exclude top:* -exclude bottom:* -min_distance 9
export POST_DETAIL_PLACE_TCL = $(COMMON_FLOW_DIR)/supplies.tcl

# clock tree
# the Liberty fanout limit of 8 binds the tree's own buffers too, so clusters stay at 8 and the root is rebuffered
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export PRE_CTS_TCL = $(SLICE_FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(SLICE_FLOW_DIR)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export SLICE_SDC = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 0.08

# routing
# the SRAM data inputs allow 0.6 ns of slew, which their xnor drivers reach through the band wires
export SLEW_MARGIN = 20
export PRE_GLOBAL_ROUTE_TCL = $(SLICE_FLOW_DIR)/global_route.tcl
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
