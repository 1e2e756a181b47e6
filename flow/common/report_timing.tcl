# one mode at one corner on a saved stage: wires estimated from the placement,
# or extracted once the design is routed; clocks propagated behind the tree
foreach lib $::env(REPORT_LIBS) { read_liberty $lib }
read_db $::env(REPORT_DB)
if {[info exists ::env(REPORT_TREE)]} { set ::clock_tree_built 1 }
read_sdc $::env(REPORT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(REPORT_EXTRACT)]} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  close [file tempfile spef .spef]
  write_spef $spef
  read_spef $spef
  file delete $spef
} else {
  estimate_parasitics -placement
}

set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set tns [sta::total_negative_slack -max]
set hold_tns [sta::total_negative_slack -min]
puts [format "timing %s: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns, TNS %.3f ns" \
  $::env(SDC_MODE) [expr {min($setup, 0.0)}] $tns [expr {min($hold, 0.0)}] $hold_tns]
puts [format "timing %s: worst setup slack %.3f ns, worst hold slack %.3f ns" $::env(SDC_MODE) $setup $hold]
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout}
report_checks -path_delay min
report_check_types -max_slew -max_capacitance -max_fanout -violators
