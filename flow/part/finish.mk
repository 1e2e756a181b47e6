# clock tree
# the fanout limit of 8 binds the tree's leaves as well. No buffer distance
# is given: the tree builder takes no less than 151 um, which made the tree
# 17 to 23 cells deep where it is 5 to 6 without
export CTS_CLUSTER_SIZE       = 8
export SKIP_CTS_REPAIR_TIMING = 1
export PART_SDC_FILE          = $(SDC_FILE)
export POST_CTS_TCL           = $(PART_DIR)/cts_post.tcl

# routing
export PRE_DETAIL_ROUTE_TCL = $(COMMON_DIR)/decap.tcl
export DECAP_MIN_PF         = 400
export FILL_CELLS           = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# margins of the repair on extracted wires after detailed routing
export PART_SETUP_MARGIN = $(SETUP_SLACK_MARGIN)
export PART_HOLD_MARGIN  = $(HOLD_SLACK_MARGIN)
export PART_RCX_RULES    = $(PLATFORM_DIR)/rcx_patterns.rules

# finishing
# Metal fill (fill.json, given on the flow's command line) aims at about 44 %
# on Metal1 to Metal5 and 31 % on TopMetal1 with its straps, what the top
# needs over its whole area. Squares down to 1 um, and on Metal2 and Metal3
# bars along the routing direction, fill between the wires; Metal5, with few
# wires, and TopMetal1 keep wider spaces between their fill shapes. Metal3,
# the lowest of the metals, takes every size from 1 to 5 um in each direction
# (about 39 % over the die, against 37.1 % with the squares and 1 um bars
# alone). No fill shape may be longer than 5 um (MFil.a2).
export USE_FILL = 1
