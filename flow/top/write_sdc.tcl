# the constraints of one mode at one corner as plain SDC, resolved as sign-off resolves them: in OpenROAD's timer, on
# sign-off's database and parasitics of the routed top, with the clock tree built, so that each port budget names the
# register at the mean clock arrival that sign-off timed
foreach lib $::env(VIEW_LIBS) { read_liberty $lib }
read_db $::env(VIEW_DB)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(VIEW_SPEF)] 1]
read_spef $::env(VIEW_SPEF)
sta::set_path_divider /
source $::env(SIGNOFF_SDC_HELPER)
set ::clock_tree_built 1
set ::SIGNOFF_MODE $::env(SDC_MODE)
read_sdc $::env(VIEW_SDC)
write_sdc -no_timestamp $::env(VIEW_OUT)
