PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR     ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
TOOL_THREADS ?= 4

# inputs: the top's netlist with sccc_part as a black box, its constraints and the partition views
TOP_WORK     := $(abspath build/flow_top)
TOP_NETLIST  ?= $(TOP_WORK)/synth/sccc_top.v
TOP_SDC      ?= $(abspath constraints/sccc_top.sdc)
PART_VIEWS   ?= $(abspath build/flow_part/views)
PART_LEF     ?= $(PART_VIEWS)/sccc_part.lef
PART_GDS     ?= $(PART_VIEWS)/sccc_part.gds
PART_SLOW_LIB ?= $(PART_VIEWS)/sccc_part_slow.lib
PART_FAST_LIB ?= $(PART_VIEWS)/sccc_part_fast.lib
PART_TYP_LIB ?= $(PART_VIEWS)/sccc_part_typ.lib

TOP_RESULTS  := $(TOP_WORK)/results/ihp-sg13g2/sccc_top/base
TOP_REPORTS  := $(TOP_WORK)/placed
TOP_FLOW = $(PNR_FLOW_ENV) SDC_MODE=flow $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/top/config.mk) WORK_HOME=$(TOP_WORK) \
  TOP_NETLIST=$(TOP_NETLIST) TOP_SDC=$(TOP_SDC) PART_LEF=$(PART_LEF) PART_GDS=$(PART_GDS) \
  PART_SLOW_LIB=$(PART_SLOW_LIB) PART_FAST_LIB=$(PART_FAST_LIB)
TOP_STEPS = 1_synth 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn \
  2_floorplan 2_floorplan.sdc 3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp 3_4_place_resized 3_5_place_dp

TOP_SLOW_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(SRAM_DIR)/lib/RM_IHPSG13_2P_512x16_c2_bm_bist_slow_1p08V_125C.lib $(PART_SLOW_LIB)
TOP_TYP_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(SRAM_DIR)/lib/RM_IHPSG13_2P_512x16_c2_bm_bist_typ_1p20V_25C.lib $(PART_SLOW_LIB)
TOP_SHELL = PLATFORM_DIR=$(PLATFORM_DIR) $(PNR_SHELL)

# power assumption of the first drop estimate, scaled by 1.25 in the script: vectorless
# activity of the top's inputs, and each partition's power while decoding
TOP_IR_ACTIVITY ?= 0.2
TOP_IR_PARTITION_W ?= 0.025
TOP_IR_SUPPLY ?= 1.2
TOP_IR_TAP_ROUNDS ?= 2

.PHONY: place-top report-top ir-top image-top
.SECONDEXPANSION:

place-top: $$(TOP_NETLIST)
	rm -rf $(TOP_WORK)/results $(TOP_WORK)/logs $(TOP_WORK)/reports $(TOP_WORK)/objects
	mkdir -p $(TOP_RESULTS) $(TOP_REPORTS)
	cp $(TOP_NETLIST) $(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc
	$(TOP_FLOW) $(addprefix do-,$(TOP_STEPS)) > $(TOP_REPORTS)/flow.log 2>&1 || { tail -40 $(TOP_REPORTS)/flow.log; exit 1; }
	for stage in 2_floorplan 3_3_place_gp 3_5_place_dp; do \
	  STAGE_DB=$(TOP_RESULTS)/$$stage.odb STAGE_OUT=$(TOP_REPORTS)/$$stage \
	    $(PNR_SHELL) flow/common/export.tcl > $(TOP_REPORTS)/$$stage.export.log 2>&1; done

report-top:
	for stage in 3_3_place_gp 3_5_place_dp; do for mode in func bist; do \
	  REPORT_DB=$(TOP_RESULTS)/$$stage.odb REPORT_LIBS="$(TOP_SLOW_LIBS)" REPORT_SDC=$(TOP_SDC) SDC_MODE=$$mode \
	    $(TOP_SHELL) flow/top/report_placed.tcl > $(TOP_REPORTS)/$${stage}_$$mode.rpt 2>&1 \
	    || { tail -5 $(TOP_REPORTS)/$${stage}_$$mode.rpt; exit 1; }; done; done
	grep -h -A1 -e '^mode' -e '^worst slack' -e '^tns' -e '^cells' -e '^channel' $(TOP_REPORTS)/3_5_place_dp_*.rpt

ir-top:
	mkdir -p $(TOP_REPORTS)/ir
	IR_DB=$(TOP_RESULTS)/3_5_place_dp.odb IR_LIBS="$(TOP_TYP_LIBS)" IR_SDC=$(TOP_SDC) SDC_MODE=func \
	  IR_SUPPLY=$(TOP_IR_SUPPLY) IR_TAP_ROUNDS=$(TOP_IR_TAP_ROUNDS) IR_ACTIVITY=$(TOP_IR_ACTIVITY) IR_PARTITION_W=$(TOP_IR_PARTITION_W) \
	  IR_DIR=$(TOP_REPORTS)/ir $(TOP_SHELL) flow/top/ir.tcl > $(TOP_REPORTS)/ir/ir.rpt 2>&1 \
	  || { tail -5 $(TOP_REPORTS)/ir/ir.rpt; exit 1; }
	grep -e FLW-0420 -e FLW-0421 -e "Total power" $(TOP_REPORTS)/ir/ir.rpt | sort -u

image-top:
	TECH_LEF=$(PLATFORM_DIR)/lef/sg13g2_tech.lef \
	  LEFS="$(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_DIR)/lef/RM_IHPSG13_2P_512x16_c2_bm_bist.lef $(PART_LEF)" \
	  DEF=$(TOP_REPORTS)/3_5_place_dp.def IMAGE=doc/images/top_placed.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/top/image.tcl > $(TOP_REPORTS)/image.log 2>&1
