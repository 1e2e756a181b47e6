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

# floorplan; the die height comes from this utilization over the top's own area, and the
# logic channels and the band under the notch keep at least these heights in um
export TOP_UTILIZATION = 0.50
export TOP_MIN_LOGIC_CHANNEL = 60
export TOP_MIN_BAND = 60
export PRE_FLOORPLAN_TCL = $(TOP_FLOW_DIR)size.tcl
export FOOTPRINT_TCL = $(TOP_FLOW_DIR)floorplan.tcl
export MACRO_PLACE_HALO = 20 20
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
