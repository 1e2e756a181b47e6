export DESIGN_NAME = sccc_top
export DESIGN_NICKNAME = sccc_top
export PLATFORM = ihp-sg13g2
export LOAD_ADDITIONAL_FILES = 0

TOP_FLOW_DIR := $(dir $(DESIGN_CONFIG))
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
BANK = RM_IHPSG13_2P_512x16_c2_bm_bist

# banks and partition views
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(BANK).lef $(PART_LEF)
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(BANK).gds $(PART_GDS)
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(BANK)_slow_1p08V_125C.lib $(PART_SLOW_LIB)
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(BANK)_fast_1p32V_m55C.lib $(PART_FAST_LIB)
export CORNERS = slow fast

# floorplan; the die height comes from this utilization over the top's own area, the other
# sizes from top.mk, which the report scripts share
export TOP_UTILIZATION = 0.50
export PRE_FLOORPLAN_TCL = $(TOP_FLOW_DIR)size.tcl
export FOOTPRINT_TCL = $(TOP_FLOW_DIR)floorplan.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)macros.tcl
export PDN_TCL = $(TOP_FLOW_DIR)pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW_DIR)pdn_join.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1

# placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_RESIZE_TCL = $(TOP_FLOW_DIR)resize_post.tcl
export MAKE_TRACKS = $(TOP_FLOW_DIR)../common/tracks.tcl

# scan: flops swapped after the floorplan, chains and spare clusters after global placement
export POST_FLOORPLAN_TCL = $(TOP_FLOW_DIR)scan_swap.tcl
export SCAN_MAP_TCL = $(TOP_FLOW_DIR)../common/scan_map.tcl
export GATE_TEST_ENABLE_TCL = $(TOP_FLOW_DIR)../common/gate_test_enable.tcl
export CLOCK_GATE_CELL = sg13g2_slgcp_1
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)global_place_post.tcl
export TOP_SCAN_CHAINS = 8
export SPARE_SHARE = 0.015
# the clock tree, repair and the ECO round added 4.5 % to the cell area after the spares
# (636,936 to 665,736 um2), so the clusters are sized for 5 %
export SPARE_GROWTH = 0.05
# clusters are seeded 100 um apart, so that legalization and repair still leave every flip-flop
# within the 120 um that the test plan asks
export SPARE_REACH = 100

# timing repair
# hold keeps 0.1 ns in hand, which the banks' address and data inputs need at the fast corner
export HOLD_SLACK_MARGIN = 0.1
export SETUP_SLACK_MARGIN = 0.0
export CAP_MARGIN = 15
export SLEW_MARGIN = 15
export SKIP_REPORT_METRICS = 1

# clock tree
# the library's fanout limit of 8 binds the leaves too; the tree is balanced against the
# partitions' own insertion delay, which their timing views carry
export CTS_CLUSTER_SIZE = 8
export SKIP_CTS_REPAIR_TIMING = 1
export TOP_SDC_FILE = $(TOP_SDC)
export POST_CTS_TCL = $(TOP_FLOW_DIR)cts_post.tcl

# routing
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)route_pre.tcl
export PRE_DETAIL_ROUTE_TCL = $(TOP_FLOW_DIR)../common/decap.tcl
export DECAP_MIN_PF = 200
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# finishing
export USE_FILL = 1
export POST_DENSITY_FILL_TCL = $(TOP_FLOW_DIR)fill_post.tcl
