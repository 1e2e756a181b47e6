# Decap cells go wherever filler would, since they hold more Activ (about 38 % of a decap_8's
# outline against 28 % of a fill_8's in the kit's layouts), which the top's Activ density needs.
# They go in before detailed routing, so that the router sees their Metal1 and keeps clear of it.
# The capacitances are the cells' gate areas (1.42 and 2.84 um2) at about 13 fF/um2, and
# DECAP_MIN_PF is the least that must fit.
source [file join [file dirname [info script]] decap_fill.tcl]
set block [ord::get_db_block]
set placed [decap_fill $block DECAP]
set pf 0.0
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    sg13g2_decap_8 { set pf [expr {$pf + 0.037}] }
    sg13g2_decap_4 { set pf [expr {$pf + 0.018}] }
  }
}
utl::info FLW 455 [format "decap %.0f pF" $pf]
if {$pf < $::env(DECAP_MIN_PF)} {
  utl::error FLW 456 [format "decap of %.0f pF, %s pF needed" $pf $::env(DECAP_MIN_PF)]
}

# The narrower gaps take filler now, not after routing: the repair on routed wires takes its room
# from the spacer cells it finds and refills with their masters, and with decap alone it could not
# close a gap of one to three sites, so every round of it was undone.
filler_placement $::env(FILL_CELLS)
global_connect
