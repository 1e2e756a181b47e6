PROJECT_ROOT := $(CURDIR)
BUILD        := build
PLATFORM     := ihp-sg13g2
PLATFORM_DIR := $(FLOW_HOME)/platforms/$(PLATFORM)
SRAM_DIR     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# Python with the klayout module, for the GDS merge and the target scripts
PYTHON_EXE ?= python3

include tools/tools.mk
include tb/power/power.mk
-include flow/top/top.mk
-include scripts/targets.mk
-include scripts/gatesim/gatesim.mk
-include scripts/flat_timing.mk
-include model/murphi/murphi.mk

export SIGNOFF_SDC_HELPER ?= $(abspath $(dir $(realpath $(shell command -v signoff)))/../sdc.tcl)

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.PHONY: FORCE

# content stamps: a stage reruns when the hash of its inputs and settings
# changes, never for a newer date alone
stamp = $(BUILD)/flow_part/stamps/$(1).sha
define content_stamp
$(call stamp,$(1)): FORCE $(3)
	@mkdir -p $$(@D)
	@{ printf '%s\n' '$(2)'; cat $(3) /dev/null; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "inputs of $(1) changed"; fi
endef

# libraries
SRAM_PART    := RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
SRAM_TOP     := RM_IHPSG13_2P_512x16_c2_bm_bist
CELL_SLOW    := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
CELL_FAST    := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
sram_libs     = $(foreach m,$(1),$(SRAM_DIR)/lib/$(m)_$(2).lib)
TECH_LEF     := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
DONT_USE     := sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dlygate*
CLOCK_GATE   := sg13g2_slgcp_1
# clock gating in synthesis: the least group of registers on one enable, and
# the most behind one gate, beyond which the clock tree builds below the gate.
# Groups of 8 and more save 11.4 mW of the partition's 41.75 and 9.2 of the top's
# own 80.4; groups of 4 to 7 would add 0.13 mW for 6 gates more (record power-1).
CLOCK_GATE_MIN_BITS ?= 8
CLOCK_GATE_MAX_BITS ?= 32

# sources
# sources: the file lists of the design descriptions, which sign-off reads too
design_files = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
PART_RTL     ?= $(call design_files,designs/sccc_part.json)
TOP_RTL      ?= $(call design_files,design.json)

# synthesis
PART_SYNTH   := $(BUILD)/flow_part/synth
TOP_SYNTH    := $(BUILD)/flow_part/synth_top
PART_NETLIST := $(PART_SYNTH)/sccc_part.v
TOP_NETLIST  := $(TOP_SYNTH)/sccc_top.v

synth_env = SYNTH_TOP=$(1) SYNTH_OUT=$(2) SYNTH_FILES="$(3)" SYNTH_SDC=$(4) \
  SYNTH_LIBS="$(5)" SYNTH_TECH_LEF=$(TECH_LEF) SYNTH_DONT_USE="$(DONT_USE)" \
  SYNTH_CLOCK_GATE=$(CLOCK_GATE) SYNTH_CLOCK_GATE_MIN_BITS=$(CLOCK_GATE_MIN_BITS) \
  SYNTH_CLOCK_GATE_MAX_BITS=$(CLOCK_GATE_MAX_BITS) SYNTH_BLACKBOXES="$(6)" SDC_MODE=synth \
  SIGNOFF_SDC_HELPER=$(SIGNOFF_SDC_HELPER) $(SYNTH_TOOL_ENV)

PART_SYNTH_SETTINGS = $(call synth_env,sccc_part,$(PART_SYNTH),$(PART_RTL),constraints/sccc_part.sdc,$(CELL_SLOW) $(call sram_libs,$(SRAM_PART),slow_1p08V_125C),)
TOP_SYNTH_SETTINGS  = $(call synth_env,sccc_top,$(TOP_SYNTH),$(TOP_RTL),constraints/sccc_top.sdc,$(CELL_SLOW) $(call sram_libs,$(SRAM_PART) $(SRAM_TOP),slow_1p08V_125C),sccc_part)

$(eval $(call content_stamp,synth-part,$(PART_SYNTH_SETTINGS),$(PART_RTL) constraints/sccc_part.sdc $(SYNTH_SCRIPT) tools/tools.mk))
$(eval $(call content_stamp,synth-top,$(TOP_SYNTH_SETTINGS),$(TOP_RTL) constraints/sccc_top.sdc $(SYNTH_SCRIPT) tools/tools.mk))

$(PART_NETLIST): $(call stamp,synth-part)
	rm -rf $(PART_SYNTH) && mkdir -p $(PART_SYNTH)
	$(PART_SYNTH_SETTINGS) $(SYNTH_CMD) > $(PART_SYNTH)/synth.log 2>&1 || { tail -30 $(PART_SYNTH)/synth.log; exit 1; }
	$(call synth_log_check,$(PART_SYNTH)/synth.log)

$(TOP_NETLIST): $(call stamp,synth-top)
	rm -rf $(TOP_SYNTH) && mkdir -p $(TOP_SYNTH)
	$(TOP_SYNTH_SETTINGS) $(SYNTH_CMD) > $(TOP_SYNTH)/synth.log 2>&1 || { tail -30 $(TOP_SYNTH)/synth.log; exit 1; }
	$(call synth_log_check,$(TOP_SYNTH)/synth.log)

.PHONY: synth-part synth-top
synth-part: $(PART_NETLIST)
synth-top: $(TOP_NETLIST)

# partition flow through global placement
PART_SLOW_LIBS = $(CELL_SLOW) $(call sram_libs,$(SRAM_PART),slow_1p08V_125C)
PART_ORFS    := $(BUILD)/flow_part/orfs
PART_RESULTS := $(PART_ORFS)/results/$(PLATFORM)/sccc_part/base
PART_LOGS    := $(PART_ORFS)/logs/$(PLATFORM)/sccc_part/base
PART_STAGES  := $(BUILD)/flow_part/stages
PART_PLACED  := $(PART_STAGES)/3_3_place_gp.def
PART_LEGAL   := $(PART_STAGES)/3_5_place_dp.def
PART_FLOW_FILES = flow/part/config.mk $(addprefix flow/part/,floorplan.tcl macros.tcl pins.tcl pdn.tcl \
  scan_swap.tcl scan_stitch.tcl spares.tcl diodes.tcl ties.tcl global_place_post.tcl fastroute.tcl) \
  $(addprefix flow/common/,grid.mk scan_map.tcl gate_test_enable.tcl tracks.tcl)

# the platform's configuration sets its own fill rules after the design's,
# so the partition's are given on the command line
ORFS_PART = $(PNR_FLOW_ENV) $(PNR_PART_ENV) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PROJECT_ROOT)/flow/part/config.mk PROJECT_ROOT=$(PROJECT_ROOT) \
  WORK_HOME=$(PROJECT_ROOT)/$(PART_ORFS) FILL_CONFIG=$(PROJECT_ROOT)/flow/part/fill.json
PART_STEPS = 1_synth 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn \
  2_floorplan 2_floorplan.sdc 3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp 3_4_place_resized 3_5_place_dp

$(eval $(call content_stamp,place-part,$(PNR_FLOW_ENV) $(PART_STEPS),$(PART_NETLIST) constraints/sccc_part.sdc $(PART_FLOW_FILES) tools/tools.mk))

$(PART_PLACED): $(call stamp,place-part)
	rm -rf $(PART_ORFS) $(PART_STAGES) && mkdir -p $(PART_RESULTS) $(PART_STAGES)
	cp $(PART_NETLIST) $(PART_RESULTS)/1_2_yosys.v
	cp constraints/sccc_part.sdc $(PART_RESULTS)/1_2_yosys.sdc
	$(ORFS_PART) $(addprefix do-,$(PART_STEPS)) > $(PART_STAGES)/flow.log 2>&1 || { tail -40 $(PART_STAGES)/flow.log; exit 1; }
	for stage in 2_1_floorplan 2_2_floorplan_macro 2_4_floorplan_pdn 3_1_place_gp_skip_io 3_3_place_gp 3_5_place_dp; do \
	  STAGE_DB=$(PART_RESULTS)/$$stage.odb STAGE_OUT=$(PART_STAGES)/$$stage \
	    $(PNR_SHELL) flow/common/export.tcl > $(PART_STAGES)/$$stage.export.log 2>&1; done
	for stage in 3_3_place_gp 3_5_place_dp; do for mode in func bist shift; do \
	  REPORT_DB=$(PART_RESULTS)/$$stage.odb REPORT_LIBS="$(PART_SLOW_LIBS)" REPORT_SDC=constraints/sccc_part.sdc \
	    SDC_MODE=$$mode PLATFORM_DIR=$(PLATFORM_DIR) $(PNR_SHELL) flow/common/report_timing.tcl \
	    > $(PART_STAGES)/timing_$${stage}_$$mode.rpt 2>&1; \
	  echo "$$stage $$(grep "^timing $$mode: setup" $(PART_STAGES)/timing_$${stage}_$$mode.rpt)"; done; done

$(PART_LEGAL): $(PART_PLACED)
	@test -f $@

.PHONY: place-part
place-part: $(PART_PLACED)

# partition flow from the clock tree to the GDS: each stage starts from the
# saved stage before it, and reruns when that or its own hooks change
PART_CTS     := $(PART_STAGES)/4_cts.def
PART_GRT     := $(PART_STAGES)/5_1_grt.def
PART_ROUTED  := $(PART_STAGES)/5_route.def
PART_FINAL   := $(PART_STAGES)/6_final.def
PART_GDS     := $(PART_STAGES)/6_final.gds
PART_FAST_LIBS = $(CELL_FAST) $(call sram_libs,$(SRAM_PART),fast_1p32V_m55C)

part_stage  = $(ORFS_PART) $(addprefix do-,$(2)) > $(PART_STAGES)/$(1).log 2>&1 || { tail -40 $(PART_STAGES)/$(1).log; exit 1; }
part_export = STAGE_DB=$(PART_RESULTS)/$(1).odb STAGE_OUT=$(PART_STAGES)/$(1) \
  $(PNR_SHELL) flow/common/export.tcl > $(PART_STAGES)/$(1).export.log 2>&1
# timing of a saved stage in every mode at the slow and the fast corner
part_timing = for corner in slow fast; do for mode in func bist shift; do \
  REPORT_DB=$(or $(3),$(PART_RESULTS)/$(1).odb) REPORT_LIBS="$$(if [ $$corner = slow ]; then echo '$(PART_SLOW_LIBS)'; else echo '$(PART_FAST_LIBS)'; fi)" \
    REPORT_SDC=constraints/sccc_part.sdc SDC_MODE=$$mode REPORT_TREE=1 $(2) PLATFORM_DIR=$(PLATFORM_DIR) \
    $(PNR_SHELL) flow/common/report_timing.tcl > $(PART_STAGES)/timing_$(1)_$${mode}_$$corner.rpt 2>&1; \
  echo "$(1) $$corner $$(grep "^timing $$mode: setup" $(PART_STAGES)/timing_$(1)_$${mode}_$$corner.rpt)"; done; done

$(eval $(call content_stamp,cts-part,$(PNR_FLOW_ENV) $(PNR_PART_ENV),flow/part/cts_post.tcl flow/part/finish.mk))
$(eval $(call content_stamp,grt-part,$(PNR_FLOW_ENV),flow/part/fastroute.tcl))
$(eval $(call content_stamp,route-part,$(PNR_FLOW_ENV) $(PNR_PART_ENV),flow/common/decap.tcl flow/common/decap_fill.tcl flow/part/finish.mk tools/route_repair.tcl))

$(PART_CTS): $(PART_PLACED) $(call stamp,cts-part)
	$(call part_stage,cts,3_place 3_place.sdc 4_1_cts 4_cts)
	$(call part_export,4_cts)
	$(call part_timing,4_cts,)

$(PART_GRT): $(PART_CTS) $(call stamp,grt-part)
	$(call part_stage,grt,5_1_grt)
	$(call part_export,5_1_grt)
	$(call part_timing,5_1_grt,)
	grep -h -e "GRT-0096" -e "overflow" -e "Total" $(PART_LOGS)/5_1_grt.log | tail -5

$(PART_ROUTED): $(PART_GRT) $(call stamp,route-part)
	$(call part_stage,route,5_2_route 5_3_fillcell 5_route 5_route.sdc)
	$(call part_export,5_route)

$(PART_FINAL): $(PART_ROUTED) flow/part/fill.json
	$(call part_stage,final,6_1_fill 6_1_fill.sdc 6_final.sdc 6_report)
	cp $(PART_RESULTS)/6_final.def $(PART_RESULTS)/6_final.v $(PART_STAGES)/
	$(call part_timing,6_final,REPORT_EXTRACT=1)

# front-end fill goes into the streamed GDS, in the partition's own cell
part_fill_frontend = $(PYTHON_EXE) flow/part/fill_frontend.py $(1) $(2) > $(PART_STAGES)/$(3).log 2>&1 \
  || { tail $(PART_STAGES)/$(3).log; exit 1; }; tail -1 $(PART_STAGES)/$(3).log

$(PART_GDS): $(PART_FINAL) flow/part/fill_frontend.py
	$(call part_stage,gds,gds)
	$(call part_fill_frontend,$(PART_RESULTS)/6_final.gds,$@,fill_frontend)

.PHONY: cts-part grt-part route-part final-part gds-part
cts-part: $(PART_CTS)
grt-part: $(PART_GRT)
route-part: $(PART_ROUTED)
final-part: $(PART_FINAL)
gds-part: $(PART_GDS)

# ECO round on the routed partition against sign-off's extracted parasitics:
# repair, incremental global route, detailed route of the touched nets, then
# fill, final report, GDS and the hand-off views, in a flow variant of its own
PART_ECO_SPEF    ?= $(BUILD)/signoff/sccc_part/parasitics
PART_ECO_SLOW    := $(PART_ECO_SPEF)/slow_1p08V_125C.spef
PART_ECO_FAST    := $(PART_ECO_SPEF)/fast_1p32V_m40C.spef
PART_ECO_RESULTS := $(PART_ORFS)/results/$(PLATFORM)/sccc_part/eco
# It takes the routed database as it stands, with no rebuild, so that it
# matches the parasitics that sign-off extracted from it.
.PHONY: eco-part
eco-part:
	@test -f $(PART_RESULTS)/5_route.odb || { echo "eco-part: the partition is not routed"; exit 1; }
	@for spef in $(PART_ECO_SLOW) $(PART_ECO_FAST); do test -f $$spef || \
	  { echo "eco-part: $$spef is missing, run sign-off on the routed partition first"; exit 1; }; done
	rm -rf $(PART_ECO_RESULTS) && mkdir -p $(PART_ECO_RESULTS)
	ECO_DB=$(PART_RESULTS)/5_route.odb ECO_SDC=constraints/sccc_part.sdc SDC_MODE=func ECO_SPEF_SLOW=$(PART_ECO_SLOW) ECO_SPEF_FAST=$(PART_ECO_FAST) \
	  ECO_SLOW_LIBS="$(PART_SLOW_LIBS)" ECO_FAST_LIBS="$(PART_FAST_LIBS)" ECO_OUT=$(PART_ECO_RESULTS) \
	  PLATFORM_DIR=$(PLATFORM_DIR) MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 \
	  DONT_USE_CELLS="$(DONT_USE)" SETUP_SLACK_MARGIN=0.0 HOLD_SLACK_MARGIN=0.1 \
	  FILL_CELLS="sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8" \
	  $(PNR_SHELL) flow/common/eco.tcl > $(PART_STAGES)/eco.log 2>&1 || { tail -30 $(PART_STAGES)/eco.log; exit 1; }
	grep "^eco" $(PART_STAGES)/eco.log
	$(MAKE) --no-print-directory eco-finish-part

# fill, final report, GDS and views of the ECO's routed database
.PHONY: eco-finish-part
eco-finish-part:
	@test -f $(PART_ECO_RESULTS)/5_route.odb || { echo "eco-finish-part: run eco-part first"; exit 1; }
	$(ORFS_PART) FLOW_VARIANT=eco do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds \
	  > $(PART_STAGES)/eco_final.log 2>&1 || { tail -40 $(PART_STAGES)/eco_final.log; exit 1; }
	cp $(PART_ECO_RESULTS)/6_final.def $(PART_STAGES)/eco_final.def
	$(call part_fill_frontend,$(PART_ECO_RESULTS)/6_final.gds,$(PART_STAGES)/eco_final.gds,eco_fill_frontend)
	$(call part_timing,eco_final,REPORT_EXTRACT=1,$(PART_ECO_RESULTS)/6_final.odb)
	$(call part_views,$(PART_ECO_RESULTS)/6_final.odb,eco_final)

# the placed partition fails on an illegal macro, an unconnected supply, a
# constraint that matches nothing or an unconstrained endpoint
.PHONY: check-place-part
check-place-part: $(PART_PLACED)
	CHECK_DB=$(PART_RESULTS)/2_floorplan.odb $(PNR_SHELL) flow/common/check_floorplan_db.tcl \
	  > $(PART_STAGES)/check_floorplan_db.log 2>&1 || { grep FAIL $(PART_STAGES)/check_floorplan_db.log; tail -3 $(PART_STAGES)/check_floorplan_db.log; exit 1; }
	for mode in flow func bist shift; do \
	  CHECK_DB=$(PART_RESULTS)/3_5_place_dp.odb CHECK_LIBS="$(PART_SLOW_LIBS)" CHECK_SDC=constraints/sccc_part.sdc SDC_MODE=$$mode \
	    $(PNR_SHELL) flow/common/check_constraints.tcl > $(PART_STAGES)/check_constraints_$$mode.log 2>&1 \
	    || { grep -e FAIL -e Error $(PART_STAGES)/check_constraints_$$mode.log; exit 1; }; done
	@echo "placed partition: macros, supplies and constraints clean"

# partition views for the top: abstract and one Liberty file a corner
CELL_TYP     := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
PART_VIEWS   := $(abspath $(BUILD))/flow_part/views
view_libs_slow = $(CELL_SLOW) $(call sram_libs,$(SRAM_PART),slow_1p08V_125C)
view_libs_typ  = $(CELL_TYP) $(call sram_libs,$(SRAM_PART),typ_1p20V_25C)
view_libs_fast = $(CELL_FAST) $(call sram_libs,$(SRAM_PART),fast_1p32V_m55C)

PART_CDL_MACROS = $(foreach m,$(SRAM_PART),$(SRAM_DIR)/cdl/$(m).cdl)
PART_CDL = $(PLATFORM_DIR)/cdl/sg13g2_stdcell.cdl $(PART_CDL_MACROS)
# The views are timed on sign-off's own extraction of the layout they describe
# (argument 2 names it as sign-off's final), which flat timing reads too.
PART_VIEW_SPEF := $(BUILD)/signoff/sccc_part_views
view_spef_slow = slow_1p08V_125C
view_spef_typ  = typ_1p20V_25C
view_spef_fast = fast_1p32V_m40C
# arguments: database, name of the layout for sign-off's extraction, and optionally the views'
# folder and the extraction's folder (the partition's release 1.1 views by default)
part_views = mkdir -p $(or $(3),$(PART_VIEWS)) && \
  signoff run signoff/sccc_part.toml -j $(TOOL_THREADS) -D final=$(2) --only parasitics --out $(or $(4),$(PART_VIEW_SPEF)) \
    > $(or $(3),$(PART_VIEWS))/parasitics.log 2>&1 || { tail -20 $(or $(3),$(PART_VIEWS))/parasitics.log; exit 1; }; \
  for corner in slow typ fast; do \
  VIEW_CORNER=$$corner VIEW_DB=$(1) VIEW_SDC=constraints/sccc_part.sdc SDC_MODE=func VIEW_CDL="$(PART_CDL)" VIEW_CDL_MACROS="$(PART_CDL_MACROS)" \
    VIEW_OUT=$(or $(3),$(PART_VIEWS)) PLATFORM_DIR=$(PLATFORM_DIR) VIEW_LIBS="$$(case $$corner in slow) echo '$(view_libs_slow)';; \
    typ) echo '$(view_libs_typ)';; fast) echo '$(view_libs_fast)';; esac)" \
    VIEW_SPEF=$(or $(4),$(PART_VIEW_SPEF))/parasitics/$$(case $$corner in slow) echo $(view_spef_slow);; \
    typ) echo $(view_spef_typ);; fast) echo $(view_spef_fast);; esac).spef \
    $(PNR_SHELL) flow/part/views.tcl > $(or $(3),$(PART_VIEWS))/$$corner.log 2>&1 || { tail $(or $(3),$(PART_VIEWS))/$$corner.log; exit 1; }; done

$(PART_VIEWS)/sccc_part.lef: $(PART_FINAL) flow/part/views.tcl
	$(call part_views,$(PART_RESULTS)/6_final.odb,6_final)

.PHONY: views-part
views-part: $(PART_VIEWS)/sccc_part.lef

# picture of the placed partition
PART_IMAGE := doc/images/sccc_part_placed.png
IMAGE_LEFS  = $(TECH_LEF) $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(foreach m,$(SRAM_PART),$(SRAM_DIR)/lef/$(m).lef)
.PHONY: image-part
image-part: $(PART_PLACED)
	mkdir -p $(dir $(PART_IMAGE))
	IMAGE_LEFS="$(IMAGE_LEFS)" IMAGE_DEF=$(PART_PLACED) IMAGE_PNG=$(PART_STAGES)/placed.png IMAGE_RESOLUTION=1.6 \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/common/image.tcl > $(PART_STAGES)/image.log 2>&1
	convert $(PART_STAGES)/placed.png -colors 32 -strip $(PART_IMAGE)

# picture of the routed partition; ROUTED_DEF=$(PART_STAGES)/eco_final.def
# after an ECO round
PART_ROUTED_IMAGE := doc/images/sccc_part_routed.png
ROUTED_DEF ?= $(PART_FINAL)
.PHONY: image-routed-part
image-routed-part: $(ROUTED_DEF)
	mkdir -p $(dir $(PART_ROUTED_IMAGE))
	IMAGE_LEFS="$(IMAGE_LEFS)" IMAGE_DEF=$(ROUTED_DEF) IMAGE_PNG=$(PART_STAGES)/routed.png IMAGE_RESOLUTION=1.6 IMAGE_WIRES=1 \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/common/image.tcl > $(PART_STAGES)/image_routed.log 2>&1
	convert $(PART_STAGES)/routed.png -resize 600x600 -colors 32 -strip $(PART_ROUTED_IMAGE)

# the same checks on damaged copies must fail: an overlapping macro and a
# supply pin off its net, a constraint that matches nothing and outputs
# without a delay
PART_BAD := $(BUILD)/flow_part/place_bad
.PHONY: check-place-part-bad
check-place-part-bad: $(PART_PLACED)
	mkdir -p $(PART_BAD)
	DAMAGE_IN=$(PART_RESULTS)/2_floorplan.odb DAMAGE_OUT=$(PART_BAD)/floorplan.odb \
	  $(PNR_SHELL) tests/cases/place_bad/damage_floorplan.tcl > $(PART_BAD)/damage.log 2>&1
	! CHECK_DB=$(PART_BAD)/floorplan.odb $(PNR_SHELL) flow/common/check_floorplan_db.tcl > $(PART_BAD)/floorplan.log 2>&1
	grep FAIL $(PART_BAD)/floorplan.log
	grep -q "FAIL: macro .* overlaps" $(PART_BAD)/floorplan.log
	grep -q "FAIL: supply pin .*VDD! is not on a POWER net" $(PART_BAD)/floorplan.log
	tclsh tests/cases/place_bad/damage_constraints.tcl constraints/sccc_part.sdc $(PART_BAD)/bad.sdc
	! CHECK_DB=$(PART_RESULTS)/3_5_place_dp.odb CHECK_LIBS="$(PART_SLOW_LIBS)" CHECK_SDC=$(PART_BAD)/bad.sdc SDC_MODE=func \
	  $(PNR_SHELL) flow/common/check_constraints.tcl > $(PART_BAD)/constraints.log 2>&1
	grep FAIL $(PART_BAD)/constraints.log
	grep -q "FAIL: constraint matches nothing: get_ports no_such_port" $(PART_BAD)/constraints.log
	grep -q "FAIL: unconstrained endpoints" $(PART_BAD)/constraints.log
	@echo "placement checks fail on the damaged copies, as they must"

# floorplan and scan targets of a level on its placed DEF
LEVEL ?= part
FLOORPLAN_DEF_part = $(PART_LEGAL)
FLOORPLAN_LEFS_part = $(IMAGE_LEFS)
.PHONY: check-floorplan check-floorplan-bad
check-floorplan: $(FLOORPLAN_DEF_$(LEVEL))
	CHECK_LEVEL=$(LEVEL) CHECK_DEF=$(FLOORPLAN_DEF_$(LEVEL)) CHECK_LEFS="$(FLOORPLAN_LEFS_$(LEVEL))" \
	  openroad -no_splash -exit scripts/check_floorplan.tcl 2>&1 | grep -v -e "^read" -e "ODB-0" | tee $(BUILD)/flow_part/check_floorplan_$(LEVEL).log
	grep -q "floorplan check of $(LEVEL): 0 faults" $(BUILD)/flow_part/check_floorplan_$(LEVEL).log

# the same check on a damaged copy of the partition's DEF must fail: a macro
# turned so that its pins face the die edge, and a pin moved to the left edge
check-floorplan-bad: $(PART_LEGAL)
	mkdir -p $(BUILD)/flow_part/floorplan_bad
	tclsh tests/cases/floorplan_bad/damage.tcl $(PART_LEGAL) $(BUILD)/flow_part/floorplan_bad/bad.def
	! CHECK_LEVEL=part CHECK_DEF=$(BUILD)/flow_part/floorplan_bad/bad.def CHECK_LEFS="$(IMAGE_LEFS)" \
	  openroad -no_splash -exit scripts/check_floorplan.tcl > $(BUILD)/flow_part/floorplan_bad/check.log 2>&1
	grep FAIL $(BUILD)/flow_part/floorplan_bad/check.log
	grep -q "FAIL: macro .* faces the core edge" $(BUILD)/flow_part/floorplan_bad/check.log
	grep -q "FAIL: pin .* on the left edge" $(BUILD)/flow_part/floorplan_bad/check.log
	@echo "floorplan check fails on the damaged DEF, as it must"

# equivalence of the last placed netlist against the RTL
.PHONY: equiv-part
equiv-part: $(PART_LEGAL)
	EQCHECK_HINTS=$(PART_SYNTH)/hints $(EQUIV_CMD) sccc_part $(PART_STAGES)/3_5_place_dp.v $(BUILD)/flow_part/equiv "$(PART_SLOW_LIBS)" $(PART_RTL)

# sign-off
.PHONY: bench early-part early-top
bench:
	signoff run signoff/sccc_top.toml --only lock,design,bench,coverage,mutants

# extrinsic memory unit testbench (tracker forwarding, same-row reads and writes)
.PHONY: unit
unit:
	scripts/run_unit_benches.sh
early-part: $(PART_LEGAL)
	signoff run signoff/sccc_part.toml --early $(PART_LEGAL)
early-top: $(TOP_NETLIST) $(PART_VIEWS)/sccc_part.lef
	signoff run signoff/sccc_top.toml --early $(TOP_NETLIST)

# testbench runs outside sign-off's bench: the depth-7 vectors, and the boundary value
# check bound into every partition (each about two minutes of Verilator build)
.PHONY: bench-extra
bench-extra:
	tb/unit/run_depth7_bench.sh
	tb/unit/run_boundary_check.sh

# proof that a surviving mutant of sign-off's draw is equivalent to the RTL
.PHONY: mutant-proof
mutant-proof:
	$(MUTANT_PROOF_CMD) 109 $(BUILD)/mutant_proof/109
	$(MUTANT_PROOF_CMD) 93 $(BUILD)/mutant_proof/93
	$(MUTANT_PROOF_CMD) 24 $(BUILD)/mutant_proof/24

# the partition's survivors of sign-off's draw, named part-N; about 7 minutes, so make signoff
# runs them and CI does not
.PHONY: mutant-proof-part
mutant-proof-part:
	for mutant in part-14 part-15 part-28 part-90 part-103 part-105; do \
	  $(MUTANT_PROOF_CMD) $$mutant $(BUILD)/mutant_proof/$$mutant || exit 1; done

# the test command of the project: every step runs, and the run fails if one did
CI_STEPS = bench unit power-bench mutant-proof place-part check-place-part check-place-part-bad equiv-part early-part early-top \
  check-floorplan check-floorplan-bad check-floorplan-top check-floorplan-top-bad targets-bad
.PHONY: ci
ci:
	@failed=""; for step in $(CI_STEPS); do \
	  echo "=== $$step"; start=$$(date +%s); \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	  echo "=== $$step took $$(( $$(date +%s) - start )) s"; done; \
	if [ -n "$$failed" ]; then echo "ci failed:$$failed"; exit 1; fi; echo "ci passed"

# Every level from the checkout to GDS, its sign-off and the project's own checks. Before its
# ECO round the partition only has its parasitics extracted by sign-off, for the round to read.
# Every step runs; the target fails if one did.
PART_PRE_ECO := $(BUILD)/signoff/sccc_part_pre_eco
SIGNOFF_STEPS = bench-extra power-bench mutant-proof-part part-layout part-signoff top-layout top-signoff targets-part targets-top \
  gatesim flat-timing views clock-report gate-report
.PHONY: signoff part-layout part-signoff top-layout top-signoff views
signoff:
	@failed=""; for step in $(SIGNOFF_STEPS); do \
	  echo "=== $$step"; start=$$(date +%s); \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	  echo "=== $$step took $$(( $$(date +%s) - start )) s"; done; \
	if [ -n "$$failed" ]; then echo "signoff failed:$$failed"; exit 1; fi; echo "signoff steps passed"

part-layout: $(PART_GDS)
	signoff run signoff/sccc_part.toml -j $(TOOL_THREADS) -D final=6_final --only parasitics --out $(PART_PRE_ECO) \
	  > $(PART_STAGES)/signoff_pre_eco.log 2>&1 || { tail -20 $(PART_STAGES)/signoff_pre_eco.log; exit 1; }
	@for spef in slow_1p08V_125C fast_1p32V_m40C; do test -s $(PART_PRE_ECO)/parasitics/$$spef.spef || \
	  { echo "part-layout: no $$spef.spef from the extraction before the ECO round"; exit 1; }; done
	$(MAKE) --no-print-directory eco-part PART_ECO_SPEF=$(PART_PRE_ECO)/parasitics

# PART_SIGNOFF_ARGS=--record writes the run's figures to the record
part-signoff:
	signoff run signoff/sccc_part.toml -j $(TOOL_THREADS) $(PART_SIGNOFF_ARGS)

TOP_PRE_ECO := $(BUILD)/signoff/sccc_top_pre_eco
top-layout:
	$(MAKE) --no-print-directory place-top report-top cts-top check-scan-top grt-top route-top final-top gds-top merge-top
	signoff run signoff/sccc_top.toml -j $(TOOL_THREADS) -D layout=6_final --only parasitics --out $(TOP_PRE_ECO) \
	  > $(TOP_REPORTS)/signoff_pre_eco.log 2>&1 || { tail -20 $(TOP_REPORTS)/signoff_pre_eco.log; exit 1; }
	$(MAKE) --no-print-directory eco-top TOP_ECO_SPEF=$(abspath $(TOP_PRE_ECO))/parasitics

# TOP_SIGNOFF_ARGS=--record writes the run's figures to the record
top-signoff:
	signoff run signoff/sccc_top.toml -j $(TOOL_THREADS) $(TOP_SIGNOFF_ARGS)

.PHONY: views
views: gds lef lib netlist spef sdc

# hand-off views of the top: the merged GDS, an abstract, Liberty at each corner written in a
# session of its own, the routed netlist, the parasitics sign-off extracted and the constraints
HANDOFF    := $(BUILD)/handoff
TOP_VIEWS  := $(TOP_REPORTS)/views
TOP_SIGNOFF_SPEF ?= $(BUILD)/signoff/sccc_top/parasitics
top_view_libs = $(CELL_$(1)) $(SRAM_DIR)/lib/RM_IHPSG13_2P_512x16_c2_bm_bist_$(2).lib $(PART_VIEWS)/sccc_part_$(3).lib
CELL_slow := $(CELL_SLOW)
CELL_typ  := $(CELL_TYP)
CELL_fast := $(CELL_FAST)
handoff_from = @test -f $(1) || { echo "$(2): $(1) is missing, run the top's layout first"; exit 1; }; \
  mkdir -p $(HANDOFF) && cp $(1) $(HANDOFF)/$(3) && echo "$(HANDOFF)/$(3)"

.PHONY: views-top gds lef lib netlist spef sdc
views-top:
	@test -f $(TOP_FINAL)/6_final.odb || { echo "views-top: the top has no final layout"; exit 1; }
	mkdir -p $(TOP_VIEWS)
	for spot in "slow slow_1p08V_125C slow_1p08V_125C" "typ typ_1p20V_25C typ_1p20V_25C" "fast fast_1p32V_m55C fast_1p32V_m40C"; do set -- $$spot; \
	  VIEW_CORNER=$$1 VIEW_DB=$(TOP_FINAL)/6_final.odb VIEW_SDC=constraints/sccc_top.sdc SDC_MODE=func \
	    VIEW_OUT=$(TOP_VIEWS) PLATFORM_DIR=$(PLATFORM_DIR) VIEW_SPEF=$(TOP_SIGNOFF_SPEF)/$$3.spef \
	    VIEW_LIBS="$$(case $$1 in slow) echo '$(call top_view_libs,slow,slow_1p08V_125C,slow)';; \
	      typ) echo '$(call top_view_libs,typ,typ_1p20V_25C,typ)';; fast) echo '$(call top_view_libs,fast,fast_1p32V_m55C,fast)';; esac)" \
	    $(PNR_SHELL) flow/top/views.tcl > $(TOP_VIEWS)/$$1.log 2>&1 || { tail $(TOP_VIEWS)/$$1.log; exit 1; }; done
gds:
	$(call handoff_from,$(TOP_MERGED),gds,sccc_top.gds)
lef: views-top
	$(call handoff_from,$(TOP_VIEWS)/sccc_top.lef,lef,sccc_top.lef)
lib: views-top
	$(call handoff_from,$(TOP_VIEWS)/sccc_top_slow.lib,lib,sccc_top_slow.lib)
	$(call handoff_from,$(TOP_VIEWS)/sccc_top_typ.lib,lib,sccc_top_typ.lib)
	$(call handoff_from,$(TOP_VIEWS)/sccc_top_fast.lib,lib,sccc_top_fast.lib)
netlist:
	$(call handoff_from,$(TOP_FINAL)/6_final.v,netlist,sccc_top.v)
spef:
	$(call handoff_from,$(TOP_SIGNOFF_SPEF)/slow_1p08V_125C.spef,spef,sccc_top_slow.spef)
	$(call handoff_from,$(TOP_SIGNOFF_SPEF)/typ_1p20V_25C.spef,spef,sccc_top_typ.spef)
	$(call handoff_from,$(TOP_SIGNOFF_SPEF)/fast_1p32V_m40C.spef,spef,sccc_top_fast.spef)
# the constraints of each mode at each corner, written in a session of their own on sign-off's database and
# parasitics, and their port budgets compared with those of sign-off's timing of that mode and corner. The router's
# own timer picked a neighbouring register as the reference (signature_a[18] for [15]), so OpenROAD writes them.
TOP_SIGNOFF_DB     ?= $(BUILD)/signoff/sccc_top/layout/final.odb
TOP_SIGNOFF_TIMING ?= $(BUILD)/signoff/sccc_top/timing
sdc:
	@test -f $(TOP_SIGNOFF_DB) || { echo "sdc: $(TOP_SIGNOFF_DB) is missing, run the top's sign-off first"; exit 1; }
	mkdir -p $(HANDOFF)
	for mode in func bist shift; do \
	  for spot in "slow slow_1p08V_125C slow_1p08V_125C" "typ typ_1p20V_25C typ_1p20V_25C" "fast fast_1p32V_m55C fast_1p32V_m40C"; do set -- $$spot; \
	    SDC_MODE=$$mode VIEW_DB=$(TOP_SIGNOFF_DB) VIEW_SDC=constraints/sccc_top.sdc VIEW_SPEF=$(TOP_SIGNOFF_SPEF)/$$3.spef \
	      VIEW_LIBS="$$(case $$1 in slow) echo '$(call top_view_libs,slow,slow_1p08V_125C,slow)';; \
	        typ) echo '$(call top_view_libs,typ,typ_1p20V_25C,typ)';; fast) echo '$(call top_view_libs,fast,fast_1p32V_m55C,fast)';; esac)" \
	      VIEW_OUT=$(HANDOFF)/sccc_top_$${mode}_$$1.sdc \
	      openroad -no_splash -no_init -threads $(TOOL_THREADS) -exit flow/top/write_sdc.tcl > $(HANDOFF)/sdc_$${mode}_$$1.log 2>&1 \
	      || { tail $(HANDOFF)/sdc_$${mode}_$$1.log; exit 1; }; \
	    python3 scripts/handoff/sdc_refs.py $(HANDOFF)/sccc_top_$${mode}_$$1.sdc $(TOP_SIGNOFF_TIMING)/$$mode/$$3/effective.sdc \
	      || exit 1; done; done

# clock gates of both routed levels: each enable's setup at the slow corner and hold at the fast
# one, in func and bist, on sign-off's parasitics, with the levels and sinks of the tree below
# each gate; the run fails on a negative slack or a level without gates
GATE_REPORT := $(BUILD)/gate_report
# a damaged copy of the constraints (GATE_SDC_DIR) shows the report failing
GATE_SDC_DIR ?= constraints
gate_libs_part = $(if $(filter slow,$(1)),$(PART_SLOW_LIBS),$(PART_FAST_LIBS))
gate_libs_top  = $(if $(filter slow,$(1)),$(call top_view_libs,slow,slow_1p08V_125C,slow),$(call top_view_libs,fast,fast_1p32V_m55C,fast))
gate_spef = $(if $(filter slow,$(1)),slow_1p08V_125C,fast_1p32V_m40C).spef
gate_db_part = $(PART_ECO_RESULTS)/6_final.odb
gate_db_top  = $(TOP_FINAL)/6_final.odb
gate_signoff_part = $(BUILD)/signoff/sccc_part/parasitics
gate_signoff_top  = $(TOP_SIGNOFF_SPEF)
.PHONY: gate-report
gate-report:
	mkdir -p $(GATE_REPORT)
	for level in part top; do for corner in slow fast; do for mode in func bist; do \
	  db=$$(case $$level in part) echo $(gate_db_part);; top) echo $(gate_db_top);; esac); \
	  spef=$$(case $$level in part) echo $(gate_signoff_part);; top) echo $(gate_signoff_top);; esac)/$$( [ $$corner = slow ] && echo $(call gate_spef,slow) || echo $(call gate_spef,fast)); \
	  libs=$$(case $$level-$$corner in part-slow) echo '$(call gate_libs_part,slow)';; part-fast) echo '$(call gate_libs_part,fast)';; \
	    top-slow) echo '$(call gate_libs_top,slow)';; top-fast) echo '$(call gate_libs_top,fast)';; esac); \
	  out=$(GATE_REPORT)/$${level}_$${mode}_$$corner.rpt; \
	  REPORT_DB=$$db REPORT_SPEF=$$spef REPORT_LIBS="$$libs" REPORT_SDC=$(GATE_SDC_DIR)/sccc_$$( [ $$level = part ] && echo part || echo top).sdc \
	    SDC_MODE=$$mode CLOCK_GATE_CELL=$(CLOCK_GATE) PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(PNR_SHELL) flow/common/gate_report.tcl > $$out 2>&1 || { tail $$out; exit 1; }; \
	  line=$$(grep "^gates $$mode:" $$out) || { echo "$$out: no summary"; exit 1; }; echo "$$level $$corner $$line"; \
	  slack=$$( [ $$corner = slow ] && echo "$$line" | sed 's/.*enable setup \([-0-9.]*\).*/\1/' || echo "$$line" | sed 's/.*enable hold \([-0-9.]*\).*/\1/'); \
	  case $$slack in -*) echo "$$out: negative enable slack $$slack"; exit 1;; esac; \
	done; done; done

# hand-off checklist and the generated parts of the integration notes
CHECKLIST_RUNS ?=
FIGURE_SOURCE  ?= the last sign-off runs of both levels
CHECKLIST_WORK ?= $(BUILD)/checklist
HANDOFF_LEF    ?= $(HANDOFF)/sccc_top.lef
HANDOFF_DEF    ?= $(TOP_REPORTS)/eco_final.def
.PHONY: checklist checklist-bad
checklist:
	$(PYTHON_EXE) scripts/handoff/checklist.py --cell-lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(CHECKLIST_RUNS)
	python3 scripts/handoff/figures.py --source "$(FIGURE_SOURCE)"
	python3 scripts/handoff/pin_table.py --lef $(HANDOFF_LEF) --def $(HANDOFF_DEF)
	python3 scripts/handoff/power_taps.py --signoff $(BUILD)/signoff/sccc_top --lef $(HANDOFF_LEF)

checklist-bad:
	$(PYTHON_EXE) scripts/handoff/bad_inputs.py --report $(BUILD)/signoff/sccc_top/report.json \
	  --lef $(HANDOFF_LEF) --signoff $(BUILD)/signoff/sccc_top --work $(CHECKLIST_WORK)/bad

# protocol models, outside CI
ifeq ($(wildcard model/murphi/murphi.mk),)
.PHONY: model
model:
	@echo "model: model/murphi/murphi.mk is missing, no protocol model to run"; exit 1
endif

# the copy step of a later metal-only change
include eco/eco.mk
