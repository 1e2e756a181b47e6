# the requirements' targets that sign-off does not measure, by level
TARGETS_OUT   ?= build/targets
TARGET_PYTHON ?= $(PYTHON_EXE)
TARGET_PNR    ?= $(PNR_SHELL)
TARGET_TOP_RESULTS ?= $(or $(TOP_RESULTS),build/flow_top/results/ihp-sg13g2/sccc_top/base)
TARGET_TOP_FINAL   ?= $(or $(TOP_FINAL),build/flow_top/results/ihp-sg13g2/sccc_top/eco)

# inputs, each the flow's own output by default
TARGET_PART_SIGNOFF   ?= build/signoff/sccc_part
TARGET_TOP_SIGNOFF    ?= build/signoff/sccc_top
TARGET_PART_GDS       ?= build/flow_part/stages/eco_final.gds
TARGET_TOP_GDS        ?= $(or $(TOP_MERGED),build/flow_top/placed/merged_eco_final.gds)
TARGET_PART_DB        ?= build/flow_part/stages/eco_final.def
TARGET_TOP_DB         ?= $(TARGET_TOP_FINAL)/6_final.odb
TARGET_PART_FLOORPLAN ?= build/flow_part/stages/2_4_floorplan_pdn.def
TARGET_TOP_FLOORPLAN  ?= $(TARGET_TOP_RESULTS)/3_5_place_dp.odb
TARGET_PART_LEFS ?= $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  $(SRAM_DIR)/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef $(SRAM_DIR)/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
TARGET_TOP_LEFS  ?= $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  $(SRAM_DIR)/lef/RM_IHPSG13_2P_512x16_c2_bm_bist.lef build/flow_part/views/sccc_part.lef

# Without PYTHON_EXE the script's path would become the command, so the step fails instead.
target_step   = scripts/targets/step.sh $(TARGETS_OUT)/$(1) $(2) $(3)
target_python = $(if $(TARGET_PYTHON),$(TARGET_PYTHON),sh -c 'echo "FAIL $$1: PYTHON_EXE is not set"; exit 1' python)
target_layout = env TARGET_LEVEL=$(1) TARGET_DB=$(2) TARGET_LEFS="$(3)" TARGET_SPARES_USED="$(TARGET_SPARES_USED)" $(TARGET_PNR) scripts/targets/$(4).tcl

.PHONY: targets-part targets-top targets-bad
targets-part:
	@rm -rf $(TARGETS_OUT)/part
	@$(call target_step,part,tm2,$(target_python) scripts/targets/tm2.py part $(TARGET_PART_GDS))
	@$(call target_step,part,spares,$(call target_layout,part,$(TARGET_PART_DB),$(TARGET_PART_LEFS),spares))
	@$(call target_step,part,utilization,$(call target_layout,part,$(TARGET_PART_FLOORPLAN),$(TARGET_PART_LEFS),utilization))
	@$(call target_step,part,decap,$(call target_layout,part,$(TARGET_PART_DB),$(TARGET_PART_LEFS),decap))
	@scripts/targets/summary.sh $(TARGETS_OUT)/part tm2 spares utilization decap

# the drop of both levels is judged here, where the partition's adds to the top's
targets-top:
	@rm -rf $(TARGETS_OUT)/top
	@$(call target_step,top,ir_total,python3 scripts/targets/ir_total.py $(TARGET_PART_SIGNOFF) $(TARGET_TOP_SIGNOFF))
	@$(call target_step,top,tm2,$(target_python) scripts/targets/tm2.py top $(TARGET_TOP_GDS))
	@$(call target_step,top,spares,$(call target_layout,top,$(TARGET_TOP_DB),$(TARGET_TOP_LEFS),spares))
	@$(call target_step,top,utilization,$(call target_layout,top,$(TARGET_TOP_FLOORPLAN),$(TARGET_TOP_LEFS),utilization))
	@$(call target_step,top,decap,$(call target_layout,top,$(TARGET_TOP_DB),$(TARGET_TOP_LEFS),decap))
	@scripts/targets/summary.sh $(TARGETS_OUT)/top ir_total tm2 spares utilization decap

targets-bad:
	TARGET_PNR="$(TARGET_PNR)" TARGET_PYTHON="$(TARGET_PYTHON)" PLATFORM_DIR=$(PLATFORM_DIR) \
	  tests/cases/targets_bad/run.sh $(TARGETS_OUT)/bad
