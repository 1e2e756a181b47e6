# one mode at one corner on a placed database, with estimated wires
foreach lib $::env(REPORT_LIBS) { read_liberty $lib }
read_db $::env(REPORT_DB)
read_sdc $::env(REPORT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set tns [sta::total_negative_slack -max]
puts [format "timing %s: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns" \
  $::env(SDC_MODE) [expr {min($setup, 0.0)}] $tns $hold]
puts [format "timing %s: worst setup slack %.3f ns, worst hold slack %.3f ns" $::env(SDC_MODE) $setup $hold]
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout}
report_checks -path_delay min
