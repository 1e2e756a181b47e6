# the team's tools: synthesis (gatesyn), place and route (laypnr),
# simulation (poppy) and equivalence (eqcheck)
GATESYN ?= gatesyn
LAYPNR  ?= laypnr
POPPY   ?= poppy
EQCHECK ?= eqcheck

TOOL_THREADS ?= 4

# synthesis
SYNTH_SCRIPT   = tools/synth.tcl
SYNTH_EFFORT  ?= medium
SYNTH_CMD      = $(GATESYN) $(SYNTH_SCRIPT)
SYNTH_REF_CMD  = $(GATESYN) ref --no-translate-off
SYNTH_TOOL_ENV = SYNTH_THREADS=$(TOOL_THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT)

# place and route: the flow's OpenROAD steps run in laypnr
PNR_EXE        = $(shell command -v $(LAYPNR))
PNR_FLOW_ENV   = OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(TOOL_THREADS)

# the partition's tree takes laypnr's -max_skew, without which the builder
# spent 600 ps of skew on timing; the other option repeats the flow's
# CTS_CLUSTER_SIZE. After detailed routing laypnr's own repair runs on
# extracted wires.
PNR_PART_ENV   = CTS_ARGS="-sink_clustering_size 8 -max_skew 0.2" \
  POST_DETAIL_ROUTE_TCL=$(PROJECT_ROOT)/tools/route_repair.tcl
# the top's tree takes the same skew bound and cluster size as the partition's
PNR_TOP_ENV    = CTS_ARGS="-sink_clustering_size 8 -max_skew 0.2"
PNR_SHELL      = $(LAYPNR) -no_splash -exit -threads $(TOOL_THREADS)

# equivalence of a layout netlist against the RTL
EQUIV_CMD      = TOOL_THREADS=$(TOOL_THREADS) tools/eqcheck.sh
MUTANT_PROOF_CMD = TOOL_THREADS=$(TOOL_THREADS) tools/mutant_proof.sh

# a constraint that synthesis could not apply fails the run; the summary
# line with cells, area and slack is printed
synth_log_check = ! grep -h "SDC-002" $(1) && grep -h "FLOW-040" $(1)
