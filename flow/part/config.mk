export DESIGN_NAME     = sccc_part
export DESIGN_NICKNAME = sccc_part
export PLATFORM        = ihp-sg13g2

export PART_DIR = $(PROJECT_ROOT)/flow/part
COMMON_DIR = $(PROJECT_ROOT)/flow/common
SRAM_DIR   = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS      = RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
include $(COMMON_DIR)/grid.mk

# netlist and constraints
export SYNTH_NETLIST_FILES = $(PROJECT_ROOT)/build/flow_part/synth/sccc_part.v
export SDC_FILE            = $(PROJECT_ROOT)/constraints/sccc_part.sdc
export SDC_MODE            = flow

# views
export ADDITIONAL_LEFS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS  = $(foreach m,$(SRAMS),$(SRAM_DIR)/gds/$(m).gds)
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                         $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export FAST_LIB_FILES  = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                         $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export LIB_FILES       = $(SLOW_LIB_FILES)

# floorplan
export PART_UTILIZATION    = 0.54
export PART_DIE_WIDTH      = 1063.52
export PART_MACRO_CHANNEL  = 100.8
export PRE_FLOORPLAN_TCL   = $(PART_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL  = $(PART_DIR)/scan_swap.tcl
export SCAN_MAP_TCL        = $(COMMON_DIR)/scan_map.tcl
export GATE_TEST_ENABLE_TCL = $(COMMON_DIR)/gate_test_enable.tcl
export CLOCK_GATE_CELL     = sg13g2_slgcp_1
export MAKE_TRACKS         = $(COMMON_DIR)/tracks.tcl
export MACRO_PLACEMENT_TCL = $(PART_DIR)/macros.tcl
export MACRO_PLACE_HALO    = 5 5
export FOOTPRINT_TCL       = $(PART_DIR)/pins.tcl
export LOAD_ADDITIONAL_FILES = 0
export PDN_TCL             = $(PART_DIR)/pdn.tcl
export REMOVE_ABC_BUFFERS  = 1
export SKIP_REPAIR_TIE_FANOUT = 1
export PART_TIE_FANOUT     = 8
export PART_TIE_CELLS      = $(TIEHI_CELL_AND_PORT) $(TIELO_CELL_AND_PORT)

# routing layers
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# pins
export PART_PIN_ORDER  = clk rst test scan part fc llrw inr inw otr otw nii hd cfg
export PART_PIN_LAYERS = Metal2 Metal4
export PART_PIN_START  = 4.8
export PART_PIN_PITCH  = 0.96
export PART_DIODE_ROWS = 2
export FASTROUTE_TCL     = $(PART_DIR)/fastroute.tcl

# placement
export PLACE_DENSITY                 = 0.62
export GPL_TIMING_DRIVEN             = 1
export GPL_ROUTABILITY_DRIVEN        = 1
export PRE_GLOBAL_PLACE_TCL          = $(PART_DIR)/ties.tcl
export POST_GLOBAL_PLACE_TCL         = $(PART_DIR)/global_place_post.tcl
export SCAN_CHAINS                   = 2
export SPARE_SHARE                   = 0.015
# the clock tree, repair and the ECO round added 4.7 % to the cell area after the spares
# (425,569 to 445,439 um2), so the clusters are sized for 5 %
export SPARE_GROWTH                  = 0.05
export SPARE_REACH                   = 120

# timing repair
# sign-off times the slow corner with 1.12 times the extracted capacitance,
# so repairs keep capacitance and slew 15 % under their limits
export HOLD_SLACK_MARGIN  = 0.1
export SETUP_SLACK_MARGIN = 0.0
export CAP_MARGIN         = 15
export SLEW_MARGIN        = 15
export SKIP_REPORT_METRICS = 1

# clock tree to GDS
include $(PART_DIR)/finish.mk
