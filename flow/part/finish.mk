# clock tree
# the fanout limit of 8 binds the tree's leaves as well. No buffer distance
# is given: the tree builder takes no less than 151 um, which made the tree
# 17 to 23 cells deep where it is 5 to 6 without
export CTS_CLUSTER_SIZE       = 8
export SKIP_CTS_REPAIR_TIMING = 1
export PART_SDC_FILE          = $(SDC_FILE)
export POST_CTS_TCL           = $(PART_DIR)/cts_post.tcl

# routing
export PRE_DETAIL_ROUTE_TCL = $(PART_DIR)/decap.tcl
export PART_DECAP_PF        = 100
export FILL_CELLS           = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# margins of the repair on extracted wires after detailed routing
export PART_SETUP_MARGIN = $(SETUP_SLACK_MARGIN)
export PART_HOLD_MARGIN  = $(HOLD_SLACK_MARGIN)
export PART_RCX_RULES    = $(PLATFORM_DIR)/rcx_patterns.rules

# finishing
# metal fill (fill.json, given on the flow's command line) goes down to
# squares of 1 um, 0.5 um from wires where the rules ask 0.42, because the
# stock 2 x 5 um shapes left Metal1 to Metal5 at 20 to 31 % density against
# the 35 % minimum
export USE_FILL = 1
