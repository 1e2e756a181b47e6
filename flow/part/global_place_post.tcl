source $::env(PART_DIR)/diodes.tcl
source $::env(PART_DIR)/scan_stitch.tcl
source $::env(PART_DIR)/spares.tcl
estimate_parasitics -placement
