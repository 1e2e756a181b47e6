# gate-level simulations of the layout netlists: scan shift through every chain with
# every SRAM enable held low, and the control outputs after a four-state reset
GATESIM            = $(BUILD)/gatesim
PART_GATE_NETLIST ?= $(BUILD)/flow_part/orfs/results/ihp-sg13g2/sccc_part/eco/6_1_fill.v
TOP_GATE_NETLIST  ?= $(BUILD)/flow_top/results/ihp-sg13g2/sccc_top/eco/6_final.v
GATESIM_RUN        = TOOL_THREADS=$(TOOL_THREADS) python3 scripts/gatesim/gatesim.py

.PHONY: gatesim gatesim-scan-part gatesim-scan-top gatesim-reset-part gatesim-reset-top gatesim-bad gatesim-netlist-top

gatesim: gatesim-scan-part gatesim-scan-top gatesim-reset-part gatesim-reset-top gatesim-bad

gatesim-scan-part:
	$(GATESIM_RUN) scan --level part --netlist $(PART_GATE_NETLIST) --work $(GATESIM)/scan_part

gatesim-scan-top:
	$(GATESIM_RUN) scan --level top --netlist $(TOP_GATE_NETLIST) --part-netlist $(PART_GATE_NETLIST) \
	  --work $(GATESIM)/scan_top

gatesim-reset-part:
	$(GATESIM_RUN) reset --level part --netlist $(PART_GATE_NETLIST) --work $(GATESIM)/reset_part

gatesim-reset-top:
	$(GATESIM_RUN) reset --level top --netlist $(TOP_GATE_NETLIST) --part-netlist $(PART_GATE_NETLIST) \
	  --work $(GATESIM)/reset_top

# damaged copies of both netlists: passes only when every check fails on its case, for its reason
gatesim-bad:
	rm -rf $(GATESIM)/bad
	$(GATESIM_RUN) bad --netlist $(PART_GATE_NETLIST) --top-netlist $(TOP_GATE_NETLIST) --work $(GATESIM)/bad

# a top netlist from a layout database, for a stage that has none written:
# make gatesim-netlist-top TOP_GATE_DB=.../4_cts.odb, then TOP_GATE_NETLIST=$(GATESIM)/sccc_top_db.v
gatesim-netlist-top:
	@test -f "$(TOP_GATE_DB)" || { echo "gatesim: TOP_GATE_DB names no database"; exit 1; }
	mkdir -p $(GATESIM)
	GATESIM_DB=$(TOP_GATE_DB) GATESIM_NETLIST=$(abspath $(GATESIM))/sccc_top_db.v \
	  $(PNR_SHELL) scripts/gatesim/write_netlist.tcl > $(GATESIM)/netlist_top.log 2>&1 \
	  || { tail -20 $(GATESIM)/netlist_top.log; exit 1; }
	test -s $(GATESIM)/sccc_top_db.v
