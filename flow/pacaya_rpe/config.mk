export PLATFORM = ihp-sg13g2
export DESIGN_NAME = pacaya_rpe
export DESIGN_NICKNAME = pacaya_rpe

PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))/../..)
TOP_FLOW_DIR = $(PROJECT_DIR)/flow/pacaya_rpe
COMMON_FLOW_DIR = $(PROJECT_DIR)/flow/common

export NUM_CORES ?= 8

# slice views from its own flow
# the top's copy of the abstract leaves TopMetal1 free between the slice's supply straps and blocks
# the lower layers over the whole outline
SLICE_VIEWS ?= $(PROJECT_DIR)/build/views
export ADDITIONAL_LEFS = $(WORK_HOME)/rpe_slice.lef
export ADDITIONAL_LIBS = $(SLICE_VIEWS)/rpe_slice_typ.lib
$(ADDITIONAL_LEFS): $(SLICE_VIEWS)/rpe_slice.lef $(TOP_FLOW_DIR)/abstract.awk
	mkdir -p $(dir $@)
	awk -f $(TOP_FLOW_DIR)/abstract.awk $< > $@

# corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SLICE_VIEWS)/rpe_slice_slow.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(SLICE_VIEWS)/rpe_slice_fast.lib
export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(ADDITIONAL_LIBS)
export LIB_FILES = $(TYP_LIB_FILES)

# constraints
# shift paths need hold repair too, so the flow's copy of the SDC leaves scan_en and test_mode free.
# both are constant in every mode that sign-off times, so the copy gives them false paths instead of
# the streams' budget, which their fanout to every scan flop can never meet.
export SDC_FILE = $(WORK_HOME)/pacaya_rpe_flow.sdc
export TOP_FLOW_SDC = $(SDC_FILE)
$(SDC_FILE): $(PROJECT_DIR)/constraints/pacaya_rpe.sdc
	mkdir -p $(dir $@)
	sed 's/^set_case_analysis [01] /set_false_path -from /' $< > $@

# synthesis
# the slice is a black box here, and its own modules stay out
SLICE_ONLY = rpe_pkg rpe_slice rpe_slice_staging rpe_sram_2p
export VERILOG_FILES = $(PROJECT_DIR)/rtl/rpe_pkg.sv \
  $(filter-out $(foreach module,$(SLICE_ONLY),%/$(module).sv),$(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv)))
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES = rpe_slice
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 7500

# floorplan
# the top's scan-replaced cells take about 665,000 um2 (6,283 flops among them), and placement's
# buffers bring them to 770,000 um2. the flops without a reset keep their reset pins tied high,
# 5,560 pins on 4,423 shared tie cells (flow/common/ties.tcl, runs R08), and 26 tie-low cells
# drive the constant outputs. the wide realigners and the slices' buses need that
# at 55% of the rows or less to route, so 1,370,000 um2. the slices (1,066.56 x 850.50 um) stand
# flush with the core's north, west and east edges, 20 um apart, inside 10 um edges. a 438 um spine
# and a 260 um south band give 1,422,000 um2 of rows at a width of 1.29 times the height:
# 2,591.04 x 2,003.40 um on the site and row grid. at 241 um the band ran out of horizontal
# tracks where the egress buses pass under u_slice2's west edge.
export DIE_AREA = 0 0 2591.04 2003.4
export CORE_AREA = 10.08 11.34 2580.96 1992.06
export REMOVE_ABC_BUFFERS = 1
export MAKE_TRACKS = $(COMMON_FLOW_DIR)/make_tracks.tcl
export FASTROUTE_TCL = $(TOP_FLOW_DIR)/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export POST_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/floorplan.tcl
export SLICE_CHANNEL = 20
export MACRO_PLACE_HALO = 10 10
export TAPCELL_TCL = $(TOP_FLOW_DIR)/rows.tcl
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl

# placement
export PLACE_DENSITY = 0.6
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(COMMON_FLOW_DIR)/scan_stitch.tcl
export PRE_RESIZE_TCL = $(COMMON_FLOW_DIR)/ties.tcl
# spare islands (specification, Spare cells): thirteen along the south band, beside the AHB
# registers, the status path and the egress, and two columns of eight up the spine
export POST_GLOBAL_PLACE_TCL = $(COMMON_FLOW_DIR)/spares.tcl
export SPARE_HALO = $(firstword $(MACRO_PLACE_HALO))
export SPARE_ISLANDS = 113 132 310 132 507 132 704 132 901 132 1098 132 1295 132 1492 132 \
  1689 132 1886 132 2083 132 2280 132 2477 132 \
  1186 379 1404 379 1186 594 1404 594 1186 809 1404 809 1186 1024 1404 1024 \
  1186 1239 1404 1239 1186 1454 1404 1454 1186 1669 1404 1669 1186 1884 1404 1884
export CAP_MARGIN = 10
export SLEW_MARGIN = 20
TOP_CLK_CHAINS := $(shell sed -n 's/.*TOP_CLK_CHAINS = \([0-9]*\);/\1/p' $(PROJECT_DIR)/rtl/rpe_pkg.sv)
TOP_HCLK_CHAINS := $(shell sed -n 's/.*TOP_HCLK_CHAINS = \([0-9]*\);/\1/p' $(PROJECT_DIR)/rtl/rpe_pkg.sv)
export SCAN_CHAINS = clk $(TOP_CLK_CHAINS) hclk $(TOP_HCLK_CHAINS)
export SCAN_MAX_LENGTH = 600
export IO_PLACER_H = Metal3 Metal5
export IO_PLACER_V = Metal2 Metal4
export PRE_IO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/pins.tcl
export POST_DETAIL_PLACE_TCL = $(COMMON_FLOW_DIR)/supplies.tcl

# clock tree
# the tree builder balances the slices' clock pins by the insertion delay of their views, and
# slice_clocks.tcl evens out what its wire buffers leave
export SLICE_SLOW_LIB = $(SLICE_VIEWS)/rpe_slice_slow.lib
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_FLOW_DIR)/cts.tcl
export SETUP_SLACK_MARGIN = 0.05
export HOLD_SLACK_MARGIN = 0.05

# routing
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/global_route.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 50 -congestion_report_iter_step 10 -verbose
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# layout
# the routed slice's own GDS replaces its abstract in the top's layout
SLICE_GDS ?= $(PROJECT_DIR)/build/flow/rpe_slice/results/ihp-sg13g2/rpe_slice/repair/6_final.gds
export ADDITIONAL_GDS = $(SLICE_GDS)
