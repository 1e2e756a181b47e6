# port budgets count from the tree's mean arrival, so the constraints are
# read again once the tree stands, and timing is repaired against them
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FILE)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
