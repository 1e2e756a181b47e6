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

# floorplan: the channel between side-by-side partitions, the vertical leg's share of the core's
# width, the lane between the two bank columns, the least bank channel, strip and band, the
# cell-free mouth of the strip in um, and the banks' halo, which the rows keep to; the macro
# placer's own halos stay off, since it would close the dead-end bank channels with blockages
TOP_CHANNEL          ?= 40
TOP_LEG_SHARE        ?= 0.6
TOP_BANK_LANE        ?= 132
# A bank pair's channel carries 161 nets on Metal3 and Metal5 at 4.05 free tracks a um, so 60 um
# keeps it at 66 %, within the track budget's 70 %; the partition row of release 1.3 leaves
# 68.5 um, where release 1.2's left 96.9 um
TOP_MIN_BANK_CHANNEL ?= 60
TOP_MIN_STRIP        ?= 90
TOP_MIN_BAND         ?= 309.9
TOP_STRIP_MOUTH      ?= 150
TOP_BANK_HALO        ?= 10
TOP_DIE_AREA_MAX     ?= 9850000
# At a lane of 120 um a TopMetal1 strap straddled the right bank column's outer edge, where the
# bank grid's TopVia1 arrays and the top's Metal3 stacks met on it (38 cut markers); at 130 um that
# strap lies wholly over the bank. With 12 um straps the VSS strap beside the right column's inner
# edge reached 0.07 um into the bank at 130 um, with the same kind of markers (101), so the lane is
# 132 um and that strap stands 1.93 um clear of the bank.
# The band's least height stands from release 1.0, when the band set the die's height. Its cut at
# u_part2's pin corner carries about 700 nets, and the grid's rail stacks under the TopMetal1
# straps there leave about 20 horizontal tracks in each 7.2 um of height; at 264.6 um global
# routing overflowed 90 to 250 tracks in those strap columns. The utilization now sets the height
# (band 351.5 um), capped by the die's area goal.
TOP_GEOMETRY = TOP_CHANNEL=$(TOP_CHANNEL) TOP_LEG_SHARE=$(TOP_LEG_SHARE) TOP_BANK_LANE=$(TOP_BANK_LANE) \
  TOP_MIN_BANK_CHANNEL=$(TOP_MIN_BANK_CHANNEL) TOP_MIN_STRIP=$(TOP_MIN_STRIP) TOP_MIN_BAND=$(TOP_MIN_BAND) \
  TOP_STRIP_MOUTH=$(TOP_STRIP_MOUTH) TOP_BANK_HALO=$(TOP_BANK_HALO) TOP_DIE_AREA_MAX=$(TOP_DIE_AREA_MAX) MACRO_PLACE_HALO="0 0"

TOP_RESULTS  := $(TOP_WORK)/results/ihp-sg13g2/sccc_top/base
TOP_REPORTS  := $(TOP_WORK)/placed
# PNR_TOP_ENV carries the tree builder's own options, kept with the tools' settings
TOP_FLOW = $(PNR_FLOW_ENV) SDC_MODE=flow $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/top/config.mk) WORK_HOME=$(TOP_WORK) \
  TOP_NETLIST=$(TOP_NETLIST) TOP_SDC=$(TOP_SDC) PART_LEF=$(PART_LEF) PART_GDS= \
  PART_SLOW_LIB=$(PART_SLOW_LIB) PART_FAST_LIB=$(PART_FAST_LIB) \
  FILL_CONFIG=$(abspath flow/top/fill.json) $(TOP_GEOMETRY) $(PNR_TOP_ENV)
TOP_STEPS = 1_synth 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn \
  2_floorplan 2_floorplan.sdc 3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp 3_4_place_resized 3_5_place_dp

TOP_SLOW_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(SRAM_DIR)/lib/RM_IHPSG13_2P_512x16_c2_bm_bist_slow_1p08V_125C.lib $(PART_SLOW_LIB)
TOP_TYP_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(SRAM_DIR)/lib/RM_IHPSG13_2P_512x16_c2_bm_bist_typ_1p20V_25C.lib $(PART_SLOW_LIB)
TOP_SHELL = PLATFORM_DIR=$(PLATFORM_DIR) $(TOP_GEOMETRY) $(PNR_SHELL)

# power of the drop estimate, scaled by 1.25 in the script: vectorless activity of the top's
# inputs scaled to the top's measured power, and each partition at its own run's power
TOP_IR_ACTIVITY ?= 0.2
TOP_IR_TOP_W ?= 0.0789
TOP_IR_PARTITION_W ?= 0.0394
TOP_IR_SUPPLY ?= 1.2
TOP_IR_TAP_ROUNDS ?= 2

.PHONY: check-scan-top place-top report-top ir-top image-top cts-top grt-top congestion-top route-top final-top gds-top merge-top image-routed-top
.SECONDEXPANSION:

place-top: $$(TOP_NETLIST)
	rm -rf $(TOP_WORK)/results $(TOP_WORK)/logs $(TOP_WORK)/reports $(TOP_WORK)/objects
	mkdir -p $(TOP_RESULTS) $(TOP_REPORTS)
	cp $(TOP_NETLIST) $(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc
	$(TOP_FLOW) $(addprefix do-,$(TOP_STEPS)) > $(TOP_REPORTS)/flow.log 2>&1 || { tail -40 $(TOP_REPORTS)/flow.log; exit 1; }
	for stage in 2_floorplan 3_1_place_gp_skip_io 3_3_place_gp 3_5_place_dp; do \
	  STAGE_DB=$(TOP_RESULTS)/$$stage.odb STAGE_OUT=$(TOP_REPORTS)/$$stage \
	    $(PNR_SHELL) flow/common/export.tcl > $(TOP_REPORTS)/$$stage.export.log 2>&1; done

report-top:
	for stage in 3_3_place_gp 3_5_place_dp; do for mode in func bist; do \
	  REPORT_DB=$(TOP_RESULTS)/$$stage.odb REPORT_LIBS="$(TOP_SLOW_LIBS)" REPORT_SDC=$(TOP_SDC) SDC_MODE=$$mode \
	    $(TOP_SHELL) flow/top/report_placed.tcl > $(TOP_REPORTS)/$${stage}_$$mode.rpt 2>&1 \
	    || { tail -5 $(TOP_REPORTS)/$${stage}_$$mode.rpt; exit 1; }; done; done
	grep -h -A1 -e '^mode' -e '^worst slack' -e '^tns' -e '^cells' -e '^channel' $(TOP_REPORTS)/3_5_place_dp_*.rpt
	grep -h '^cut' $(TOP_REPORTS)/3_5_place_dp_func.rpt

ir-top:
	mkdir -p $(TOP_REPORTS)/ir
	IR_DB=$(TOP_RESULTS)/3_5_place_dp.odb IR_LIBS="$(TOP_TYP_LIBS)" IR_SDC=$(TOP_SDC) SDC_MODE=func \
	  IR_SUPPLY=$(TOP_IR_SUPPLY) IR_TAP_ROUNDS=$(TOP_IR_TAP_ROUNDS) IR_ACTIVITY=$(TOP_IR_ACTIVITY) IR_TOP_W=$(TOP_IR_TOP_W) IR_PARTITION_W=$(TOP_IR_PARTITION_W) \
	  IR_DIR=$(TOP_REPORTS)/ir $(TOP_SHELL) flow/top/ir.tcl > $(TOP_REPORTS)/ir/ir.rpt 2>&1 \
	  || { tail -5 $(TOP_REPORTS)/ir/ir.rpt; exit 1; }
	grep -e FLW-0420 -e FLW-0421 -e "Total power" $(TOP_REPORTS)/ir/ir.rpt | sort -u

image-top:
	TECH_LEF=$(PLATFORM_DIR)/lef/sg13g2_tech.lef \
	  LEFS="$(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_DIR)/lef/RM_IHPSG13_2P_512x16_c2_bm_bist.lef $(PART_LEF)" \
	  DEF=$(TOP_REPORTS)/3_5_place_dp.def IMAGE=doc/images/top_placed.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/top/image.tcl > $(TOP_REPORTS)/image.log 2>&1

# clock tree to the merged GDS: each target runs its stages on the saved stage before it,
# writes a DEF of the stage and reports timing in every mode at both corners
TOP_LOGS      := $(TOP_WORK)/logs/ihp-sg13g2/sccc_top/base
TOP_FAST_LIBS  = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(SRAM_DIR)/lib/RM_IHPSG13_2P_512x16_c2_bm_bist_fast_1p32V_m55C.lib $(PART_FAST_LIB)
TOP_PART_GDS  ?= $(abspath build/flow_part/stages/eco_final.gds)
TOP_MERGED_FLOW := $(TOP_REPORTS)/merged_6_final.gds

top_stage  = $(TOP_FLOW) $(addprefix do-,$(2)) > $(TOP_REPORTS)/$(1).log 2>&1 || { tail -40 $(TOP_REPORTS)/$(1).log; exit 1; }
top_export = STAGE_DB=$(TOP_RESULTS)/$(1).odb STAGE_OUT=$(TOP_REPORTS)/$(1) \
  $(PNR_SHELL) flow/common/export.tcl > $(TOP_REPORTS)/$(1).export.log 2>&1
top_timing = for corner in slow fast; do for mode in func bist shift; do \
  REPORT_DB=$(TOP_RESULTS)/$(1).odb REPORT_SDC=$(TOP_SDC) SDC_MODE=$$mode REPORT_TREE=1 $(2) \
    REPORT_LIBS="$$(if [ $$corner = slow ]; then echo '$(TOP_SLOW_LIBS)'; else echo '$(TOP_FAST_LIBS)'; fi)" \
    $(TOP_SHELL) flow/common/report_timing.tcl > $(TOP_REPORTS)/timing_$(1)_$${mode}_$$corner.rpt 2>&1; \
  echo "$(1) $$corner $$(grep "^timing $$mode: setup" $(TOP_REPORTS)/timing_$(1)_$${mode}_$$corner.rpt)"; done; done

cts-top:
	$(call top_stage,cts,3_place 3_place.sdc 4_1_cts 4_cts)
	$(call top_export,4_cts)
	$(call top_timing,4_cts,)

grt-top:
	$(call top_stage,grt,5_1_grt)
	$(call top_export,5_1_grt)
	$(call top_timing,5_1_grt,)
	grep -h -e FLW-0440 -e "GRT-0096" -e "overflow" -e "Total" $(TOP_LOGS)/5_1_grt.log | tail -8

# congestion of the last global route, over the placed partitions and banks
TOP_CONGESTION = $(TOP_WORK)/reports/ihp-sg13g2/sccc_top/base/congestion.rpt
congestion-top:
	python3 flow/top/congestion_map.py $(TOP_CONGESTION) $(TOP_REPORTS)/4_cts.def $(TOP_REPORTS)/congestion.ppm \
	  $(SRAM_DIR)/lef/RM_IHPSG13_2P_512x16_c2_bm_bist.lef $(PART_LEF)
	convert $(TOP_REPORTS)/congestion.ppm -resize 700x -colors 32 -strip $(TOP_REPORTS)/congestion.png

route-top:
	$(call top_stage,route,5_2_route 5_3_fillcell 5_route 5_route.sdc)
	$(call top_export,5_route)
	grep -h -e "DRT-0199" -e "antenna" -e "Number of violations" $(TOP_LOGS)/5_2_route.log | tail -6

final-top:
	$(call top_stage,final,6_1_fill 6_1_fill.sdc 6_final.sdc 6_report)
	cp $(TOP_RESULTS)/6_final.def $(TOP_RESULTS)/6_final.v $(TOP_REPORTS)/
	$(call top_timing,6_final,REPORT_EXTRACT=1)

# ECO round on the routed top against the parasitics of its sign-off, then fill, report, GDS
# and merge of that layout, which sign-off takes with -D layout=eco_final
TOP_ECO_SPEF    ?= $(abspath build/signoff/sccc_top/parasitics)
# The router's extraction reads setup about 0.08 ns better than sign-off's, so the round repairs
# against sign-off's parasitics with a margin: at none, sign-off saw +0.012 ns after it.
TOP_ECO_SETUP_MARGIN ?= 0.1
TOP_ECO_RESULTS := $(TOP_WORK)/results/ihp-sg13g2/sccc_top/eco

# the layout handed off and judged: the ECO round's
TOP_FINAL  := $(TOP_ECO_RESULTS)
TOP_MERGED := $(TOP_REPORTS)/merged_eco_final.gds
.PHONY: eco-top
eco-top:
	@test -f $(TOP_RESULTS)/5_route.odb || { echo "eco-top: the top is not routed"; exit 1; }
	@for spef in slow_1p08V_125C fast_1p32V_m40C; do test -f $(TOP_ECO_SPEF)/$$spef.spef || \
	  { echo "eco-top: $(TOP_ECO_SPEF)/$$spef.spef is missing, run the top's sign-off first"; exit 1; }; done
	rm -rf $(TOP_ECO_RESULTS) && mkdir -p $(TOP_ECO_RESULTS)
	ECO_DB=$(TOP_RESULTS)/5_route.odb ECO_SDC=$(TOP_SDC) SDC_MODE=func ECO_OUT=$(TOP_ECO_RESULTS) \
	  ECO_SPEF_SLOW=$(TOP_ECO_SPEF)/slow_1p08V_125C.spef ECO_SPEF_FAST=$(TOP_ECO_SPEF)/fast_1p32V_m40C.spef \
	  ECO_SLOW_LIBS="$(TOP_SLOW_LIBS)" ECO_FAST_LIBS="$(TOP_FAST_LIBS)" PLATFORM_DIR=$(PLATFORM_DIR) \
	  MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=TopMetal1 DONT_USE_CELLS="$(DONT_USE)" \
	  SETUP_SLACK_MARGIN=$(TOP_ECO_SETUP_MARGIN) HOLD_SLACK_MARGIN=0.1 FILL_CELLS="sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8" \
	  $(TOP_SHELL) flow/common/eco.tcl > $(TOP_REPORTS)/eco.log 2>&1 || { tail -30 $(TOP_REPORTS)/eco.log; exit 1; }
	grep "^eco" $(TOP_REPORTS)/eco.log
	$(TOP_FLOW) FLOW_VARIANT=eco do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report \
	  > $(TOP_REPORTS)/eco_final.log 2>&1 || { tail -40 $(TOP_REPORTS)/eco_final.log; exit 1; }
	$(TOP_FLOW) FLOW_VARIANT=eco GDS_ALLOW_EMPTY='RM_IHPSG13_[0-9]P_BITKIT_16x2_.*|sccc_part' do-gds \
	  > $(TOP_REPORTS)/eco_gds.log 2>&1 || { tail -40 $(TOP_REPORTS)/eco_gds.log; exit 1; }
	cp $(TOP_ECO_RESULTS)/6_final.def $(TOP_REPORTS)/eco_final.def
	$(PYTHON_EXE) flow/top/merge.py $(TOP_ECO_RESULTS)/6_final.gds $(TOP_PART_GDS) $(TOP_REPORTS)/merged_eco_final.gds \
	  > $(TOP_REPORTS)/merge_eco.log 2>&1 || { tail -20 $(TOP_REPORTS)/merge_eco.log; exit 1; }

# the partitions stay empty in the top's own GDS and come in with the merge
gds-top:
	$(TOP_FLOW) GDS_ALLOW_EMPTY='RM_IHPSG13_[0-9]P_BITKIT_16x2_.*|sccc_part' do-gds > $(TOP_REPORTS)/gds.log 2>&1 \
	  || { tail -40 $(TOP_REPORTS)/gds.log; exit 1; }
	cp $(TOP_RESULTS)/6_final.gds $(TOP_REPORTS)/6_final.gds

merge-top:
	$(PYTHON_EXE) flow/top/merge.py $(TOP_REPORTS)/6_final.gds $(TOP_PART_GDS) $(TOP_MERGED_FLOW) \
	  > $(TOP_REPORTS)/merge.log 2>&1 || { tail -20 $(TOP_REPORTS)/merge.log; exit 1; }
	tail -4 $(TOP_REPORTS)/merge.log

image-routed-top:
	IMAGE_LEFS="$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_DIR)/lef/RM_IHPSG13_2P_512x16_c2_bm_bist.lef $(PART_LEF)" \
	  IMAGE_DEF=$(TOP_REPORTS)/eco_final.def IMAGE_PNG=$(TOP_REPORTS)/routed.png IMAGE_RESOLUTION=4 IMAGE_WIRES=1 \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/common/image.tcl > $(TOP_REPORTS)/image_routed.log 2>&1
	convert $(TOP_REPORTS)/routed.png -resize 700x700 -colors 32 -strip doc/images/top_routed.png

# the chains as stitched, on the database after the clock tree
check-scan-top:
	CHECK_DB=$(TOP_RESULTS)/4_cts.odb TOP_SCAN_CHAINS=8 $(TOP_GEOMETRY) $(PNR_SHELL) flow/top/scan_check.tcl \
	  > $(TOP_REPORTS)/scan_check.log 2>&1 || { tail -20 $(TOP_REPORTS)/scan_check.log; exit 1; }
	tail -9 $(TOP_REPORTS)/scan_check.log

# the top's floorplan database: macros fixed, legal, R0 or MX, partition pins on the tracks,
# every supply shape joined
.PHONY: check-place-top
check-place-top:
	CHECK_DB=$(TOP_RESULTS)/2_floorplan.odb $(PNR_SHELL) flow/common/check_floorplan_db.tcl \
	  > $(TOP_REPORTS)/check_floorplan_db.log 2>&1 || { grep FAIL $(TOP_REPORTS)/check_floorplan_db.log; tail -3 $(TOP_REPORTS)/check_floorplan_db.log; exit 1; }
	tail -1 $(TOP_REPORTS)/check_floorplan_db.log

# floorplan check of the placed top (make check-floorplan LEVEL=top), and the same check on a
# damaged copy, which must fail
FLOORPLAN_DEF_top = $(TOP_REPORTS)/3_5_place_dp.def
FLOORPLAN_LEFS_top = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  $(SRAM_DIR)/lef/RM_IHPSG13_2P_512x16_c2_bm_bist.lef $(PART_LEF)
TOP_FLOORPLAN_BAD := $(TOP_WORK)/floorplan_bad

# A clean checkout places the top first; an existing placement is kept, since place-top starts the
# layout afresh.
ifeq ($(wildcard $(FLOORPLAN_DEF_top)),)
$(FLOORPLAN_DEF_top): $$(TOP_NETLIST) $$(PART_LEF)
	$(MAKE) --no-print-directory place-top
endif

.PHONY: check-floorplan-top
check-floorplan-top:
	$(MAKE) --no-print-directory check-floorplan LEVEL=top

.PHONY: check-floorplan-top-bad
check-floorplan-top-bad: $(FLOORPLAN_DEF_top)
	mkdir -p $(TOP_FLOORPLAN_BAD)
	tclsh tests/cases/floorplan_bad/damage_top.tcl $(FLOORPLAN_DEF_top) $(TOP_FLOORPLAN_BAD)/bad.def
	! CHECK_LEVEL=top CHECK_DEF=$(TOP_FLOORPLAN_BAD)/bad.def CHECK_LEFS="$(FLOORPLAN_LEFS_top)" \
	  openroad -no_splash -exit scripts/check_floorplan.tcl > $(TOP_FLOORPLAN_BAD)/check.log 2>&1
	grep FAIL $(TOP_FLOORPLAN_BAD)/check.log
	grep -q "FAIL: partition u_part1 faces the die edge" $(TOP_FLOORPLAN_BAD)/check.log
	grep -q "FAIL: channel u_part2 to u_part3 is .* over 40" $(TOP_FLOORPLAN_BAD)/check.log
	grep -q "FAIL: .* objects in the notch" $(TOP_FLOORPLAN_BAD)/check.log
	grep -q "FAIL: .* objects in the notch, first .*pin llr_tvalid" $(TOP_FLOORPLAN_BAD)/check.log
	grep -q "FAIL: bank b0 faces" $(TOP_FLOORPLAN_BAD)/check.log
	grep -q "FAIL: .* of u_part3's .* strap pins have no top strap" $(TOP_FLOORPLAN_BAD)/check.log
	@echo "top floorplan check fails on the damaged DEF, as it must"
