# ECO 1, release 1.2: a metal-only change on release 1.1's routed, filled layouts. The checkout
# stays release 1.1; the changed RTL, model, testbench and documents are patches that make
# applies to a copy of the tracked files (ECO_SRC), whose synthesis is the reference that
# equivalence proves the ECO'd layouts against.

ECO_WORK := $(abspath $(BUILD))/eco
ECO_SRC  := $(ECO_WORK)/src
ECO_PATCHES := rtl model tb

# The copy's build folder holds its own synthesis and sign-off runs, and links to the
# checkout's layouts, which its sign-off configurations name.
ECO_SYNTH_BUILD := build/eco_synth
ECO_PART_NETLIST := $(ECO_SRC)/$(ECO_SYNTH_BUILD)/flow_part/synth/sccc_part.v
ECO_TOP_NETLIST  := $(ECO_SRC)/$(ECO_SYNTH_BUILD)/flow_part/synth_top/sccc_top.v

.PHONY: eco-src eco-bench eco-synth
eco-src:
	test ! -L $(ECO_SRC)/build || rm $(ECO_SRC)/build
	mkdir -p $(ECO_SRC)/build
	find $(ECO_SRC) -mindepth 1 -maxdepth 1 ! -name build -exec rm -rf {} +
	git ls-files -z --cached --others --exclude-standard | grep -zv "^build$$" | tar --null -T - -c | tar -x -C $(ECO_SRC)
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SRC) -p1 --forward < eco/$$patch.patch > $(ECO_WORK)/$$patch.log \
	  || { cat $(ECO_WORK)/$$patch.log; exit 1; }; done
	for folder in flow_part flow_top; do ln -sfn $(abspath $(BUILD))/$$folder $(ECO_SRC)/build/$$folder; done
	$(call eco_same_limits,$(ECO_SRC))

# Sign-off finds no lock to compare from the copy, so the copy's limits must equal the checkout's,
# which sign-off compares with the lock.
eco_same_limits = for limits in signoff/*.limits.toml; do cmp $$limits $(1)/$$limits \
  || { echo "eco: $(1)/$$limits differs from the checkout's"; exit 1; }; done

eco-bench: eco-src
	cd $(ECO_SRC) && signoff run signoff/sccc_top.toml --only design,bench --out $(ECO_WORK)/bench

# synthesis of the patched RTL at both levels, in the copy
eco-synth: eco-src
	$(MAKE) --no-print-directory -C $(ECO_SRC) BUILD=$(ECO_SYNTH_BUILD) synth-part synth-top

# the partition: spares reconnected on release 1.1's final database, then the flow's fill,
# final report and GDS in the flow variant eco1, front-end fill as in release 1.1, timing and
# the views for the top
PART_ECO1_START   := $(PART_ECO_RESULTS)/6_final.odb
PART_ECO1_RESULTS := $(PART_ORFS)/results/$(PLATFORM)/sccc_part/eco1
PART_ECO1_VIEWS   := $(abspath $(BUILD))/flow_part/views_eco1
PART_ECO1_GDS     := $(abspath $(PART_STAGES))/eco1_final.gds
.PHONY: eco1-part
eco1-part:
	@test -f $(PART_ECO1_START) || { echo "eco1-part: release 1.1's final partition $(PART_ECO1_START) is missing"; exit 1; }
	rm -rf $(PART_ECO1_RESULTS) && mkdir -p $(PART_ECO1_RESULTS)
	ECO_DB=$(PART_ECO1_START) ECO_EDITS=flow/part/eco1.tcl ECO_OUT=$(PART_ECO1_RESULTS) ECO_TIE_WIRES=keep \
	  PLATFORM_DIR=$(PLATFORM_DIR) \
	  MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 \
	  $(PNR_SHELL) flow/common/eco_spares.tcl > $(PART_STAGES)/eco1.log 2>&1 || { tail -30 $(PART_STAGES)/eco1.log; exit 1; }
	grep "^eco" $(PART_STAGES)/eco1.log
	cp $(PART_ECO_RESULTS)/6_final.sdc $(PART_ECO1_RESULTS)/5_route.sdc
	$(ORFS_PART) FLOW_VARIANT=eco1 do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds \
	  > $(PART_STAGES)/eco1_final.log 2>&1 || { tail -40 $(PART_STAGES)/eco1_final.log; exit 1; }
	cp $(PART_ECO1_RESULTS)/6_final.def $(PART_STAGES)/eco1_final.def
	$(call part_fill_frontend,$(PART_ECO1_RESULTS)/6_final.gds,$(PART_ECO1_GDS),eco1_fill_frontend)
	$(call part_timing,eco1_final,REPORT_EXTRACT=1,$(PART_ECO1_RESULTS)/6_final.odb)
	$(call part_views,$(PART_ECO1_RESULTS)/6_final.odb,eco1_final,$(PART_ECO1_VIEWS),$(BUILD)/signoff/sccc_part_eco1_views)

# the top: the same on release 1.1's final top, with the ECO'd partition's views and GDS
TOP_ECO1_START   := $(TOP_ECO_RESULTS)/6_final.odb
TOP_ECO1_RESULTS := $(TOP_WORK)/results/ihp-sg13g2/sccc_top/eco1
TOP_ECO1_MERGED  := $(TOP_REPORTS)/merged_eco1_final.gds
.PHONY: eco1-top eco1-top-run
eco1-top:
	@test -f $(TOP_ECO1_START) || { echo "eco1-top: release 1.1's final top $(TOP_ECO1_START) is missing"; exit 1; }
	@test -f $(PART_ECO1_VIEWS)/sccc_part.lef -a -f $(PART_ECO1_GDS) || { echo "eco1-top: run eco1-part first"; exit 1; }
	$(MAKE) --no-print-directory eco1-top-run PART_VIEWS=$(PART_ECO1_VIEWS) TOP_PART_GDS=$(PART_ECO1_GDS)

eco1-top-run:
	rm -rf $(TOP_ECO1_RESULTS) && mkdir -p $(TOP_ECO1_RESULTS)
	ECO_DB=$(TOP_ECO1_START) ECO_EDITS=flow/top/eco1.tcl ECO_OUT=$(TOP_ECO1_RESULTS) ECO_TIE_WIRES=redo \
	  MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=TopMetal1 \
	  $(TOP_SHELL) flow/common/eco_spares.tcl > $(TOP_REPORTS)/eco1.log 2>&1 || { tail -30 $(TOP_REPORTS)/eco1.log; exit 1; }
	grep "^eco" $(TOP_REPORTS)/eco1.log
	cp $(TOP_ECO_RESULTS)/6_final.sdc $(TOP_ECO1_RESULTS)/5_route.sdc
	$(TOP_FLOW) FLOW_VARIANT=eco1 do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report \
	  > $(TOP_REPORTS)/eco1_final.log 2>&1 || { tail -40 $(TOP_REPORTS)/eco1_final.log; exit 1; }
	$(TOP_FLOW) FLOW_VARIANT=eco1 GDS_ALLOW_EMPTY='RM_IHPSG13_[0-9]P_BITKIT_16x2_.*|sccc_part' do-gds \
	  > $(TOP_REPORTS)/eco1_gds.log 2>&1 || { tail -40 $(TOP_REPORTS)/eco1_gds.log; exit 1; }
	cp $(TOP_ECO1_RESULTS)/6_final.def $(TOP_REPORTS)/eco1_final.def
	$(PYTHON_EXE) flow/top/merge.py $(TOP_ECO1_RESULTS)/6_final.gds $(TOP_PART_GDS) $(TOP_ECO1_MERGED) \
	  > $(TOP_REPORTS)/merge_eco1.log 2>&1 || { tail -20 $(TOP_REPORTS)/merge_eco1.log; exit 1; }

# sign-off of the ECO at both levels, in the patched copy; the top's run reads the partition's
ECO_SIGNOFF := $(ECO_SRC)/build/signoff
.PHONY: eco1-part-signoff eco1-top-signoff
eco1-part-signoff:
	cd $(ECO_SRC) && signoff run signoff/sccc_part_eco1.toml -j $(TOOL_THREADS) $(PART_SIGNOFF_ARGS)

eco1-top-signoff:
	cd $(ECO_SRC) && signoff run signoff/sccc_top_eco1.toml -j $(TOOL_THREADS) $(TOP_SIGNOFF_ARGS)

# the project's own checks on the ECO's layouts: scan shift and the four-state reset, flat
# timing, the clock report, the hand-off views and the targets (spares left, drop and its sum)
PART_ECO1_NETLIST := $(PART_ECO1_RESULTS)/6_1_fill.v
ECO1_LAYOUT = PART_VIEWS=$(PART_ECO1_VIEWS) TOP_PART_GDS=$(PART_ECO1_GDS) TOP_FINAL=$(TOP_ECO1_RESULTS) \
  TOP_MERGED=$(TOP_ECO1_MERGED) TOP_SIGNOFF_SPEF=$(ECO_SIGNOFF)/sccc_top-eco1/parasitics \
  TOP_VIEWS=$(TOP_REPORTS)/views_eco1
ECO1_CHECKS = eco1-gatesim eco1-flat-timing eco1-clock-report eco1-targets-part eco1-targets-top eco1-mutant-proof
.PHONY: eco1-checks $(ECO1_CHECKS) views-eco1
eco1-checks:
	@failed=""; for step in $(ECO1_CHECKS); do \
	  echo "=== $$step"; $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; done; \
	if [ -n "$$failed" ]; then echo "eco1 checks failed:$$failed"; exit 1; fi; echo "eco1 checks passed"

# the proofs of sign-off's surviving mutants, on the patched RTL
eco1-mutant-proof:
	$(MAKE) --no-print-directory -C $(ECO_SRC) mutant-proof BUILD=build/eco_mutant_proof

eco1-gatesim:
	$(MAKE) --no-print-directory gatesim GATESIM=$(BUILD)/gatesim_eco1 \
	  PART_GATE_NETLIST=$(PART_ECO1_NETLIST) TOP_GATE_NETLIST=$(TOP_ECO1_RESULTS)/6_final.v

ECO1_FLAT = FLAT_OUT=$(BUILD)/flat_eco1 FLAT_PART_NETLIST=$(PART_ECO1_NETLIST) \
  FLAT_PART_PARASITICS=$(ECO_SIGNOFF)/sccc_part-eco1/parasitics FLAT_PART_VIEWS=$(PART_ECO1_VIEWS) \
  FLAT_TOP_RESULTS=$(TOP_ECO1_RESULTS) FLAT_TOP_PARASITICS=$(ECO_SIGNOFF)/sccc_top-eco1/parasitics \
  FLAT_TOP_VIEWS=$(TOP_REPORTS)/views_eco1
eco1-flat-timing:
	$(MAKE) --no-print-directory flat-timing $(ECO1_FLAT)

eco1-clock-report: views-eco1
	$(MAKE) --no-print-directory clock-report $(ECO1_FLAT)

# the hand-off views of release 1.2, from the ECO'd top
views-eco1:
	$(MAKE) --no-print-directory views-top $(ECO1_LAYOUT)

eco1-targets-part:
	$(MAKE) --no-print-directory targets-part TARGETS_OUT=$(BUILD)/targets_eco1 \
	  TARGET_PART_SIGNOFF=$(ECO_SIGNOFF)/sccc_part-eco1 TARGET_PART_GDS=$(PART_ECO1_GDS) \
	  TARGET_PART_DB=$(PART_STAGES)/eco1_final.def TARGET_SPARES_USED=$(PART_ECO1_RESULTS)/eco_spares.tsv

eco1-targets-top:
	$(MAKE) --no-print-directory targets-top TARGETS_OUT=$(BUILD)/targets_eco1 \
	  TARGET_PART_SIGNOFF=$(ECO_SIGNOFF)/sccc_part-eco1 TARGET_TOP_SIGNOFF=$(ECO_SIGNOFF)/sccc_top-eco1 \
	  TARGET_TOP_FINAL=$(TOP_ECO1_RESULTS) TARGET_TOP_GDS=$(TOP_ECO1_MERGED) \
	  TARGET_TOP_LEFS="$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_DIR)/lef/RM_IHPSG13_2P_512x16_c2_bm_bist.lef $(PART_ECO1_VIEWS)/sccc_part.lef" \
	  TARGET_SPARES_USED=$(TOP_ECO1_RESULTS)/eco_spares.tsv

# the hand-off views of the current release, 1.2, from the ECO'd top
.PHONY: views
views:
	$(MAKE) --no-print-directory handoff $(ECO1_LAYOUT)

# make signoff goes on from release 1.1's levels to the ECO at both levels
SIGNOFF_STEPS += eco-synth eco1-part eco1-part-signoff eco1-top eco1-top-signoff eco1-checks views

# the checklist and the generated tables of the integration notes from the ECO's runs; the
# pending rows of release 1.1's configurations name runs that this one does not read
ECO1_PENDING := $(BUILD)/checklist/pending_eco1
ECO1_REPORTS := --report part=$(ECO_SIGNOFF)/sccc_part-eco1/report.json --report top=$(ECO_SIGNOFF)/sccc_top-eco1/report.json
.PHONY: checklist-eco1
checklist-eco1:
	mkdir -p $(dir $(ECO1_PENDING))
	grep -v -e '^sccc_top:' -e '^sccc_part:' signoff/pending > $(ECO1_PENDING)
	$(PYTHON_EXE) scripts/handoff/checklist.py --cell-lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(ECO1_REPORTS) \
	  --targets $(BUILD)/targets_eco1 --flat $(BUILD)/flat_eco1 --gatesim $(BUILD)/gatesim_eco1 --pending $(ECO1_PENDING) \
	  $(CHECKLIST_RUNS)
	python3 scripts/handoff/figures.py --source "$(FIGURE_SOURCE)" $(ECO1_REPORTS) --targets $(BUILD)/targets_eco1 \
	  --gatesim $(BUILD)/gatesim_eco1 --pending $(ECO1_PENDING)
	python3 scripts/handoff/pin_table.py --lef $(HANDOFF_LEF) --def $(TOP_REPORTS)/eco1_final.def
	python3 scripts/handoff/power_taps.py --signoff $(ECO_SIGNOFF)/sccc_top-eco1 --lef $(HANDOFF_LEF)
