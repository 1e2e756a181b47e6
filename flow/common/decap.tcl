# Decap cells take most of the free sites that filler cells would take, since they hold more Activ
# (about 38 % of a decap_8's outline against 28 % of a fill_8's in the kit's layouts), which the
# top's Activ density needs over the partitions as well as in its own area. They go in before
# detailed routing, worst drop first, so the router sees them and Metal1 stays clean. A fifth of
# the free rows stays for filler, so that the ECO round after sign-off's extraction still finds
# room for its buffers. The capacitances are the cells' gate areas (1.42 and 2.84 um2) at about
# 13 fF/um2, about 2.9 fF per um2 of row for decap_8. DECAP_MIN_PF is the least that goes in.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set rows 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set rows [expr {$rows + [$box getDX] * double([$box getDY]) / $dbu / $dbu}]
}
set cells 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$inst isPlaced]} {
    set cells [expr {$cells + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  }
}
set target [expr {max($::env(DECAP_MIN_PF), 0.8 * 0.0029 * ($rows - $cells))}]
utl::info FLW 455 [format "decap for %.0f um2 of free rows, %.0f pF" [expr {$rows - $cells}] $target]

set_pdnsim_net_voltage -net VDD -voltage 1.2
analyze_power_grid -net VDD
insert_decap -target_cap $target -cells {sg13g2_decap_8 0.037 sg13g2_decap_4 0.018} -net VDD
global_connect
