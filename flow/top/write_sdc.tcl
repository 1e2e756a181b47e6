# the constraints of one mode as plain SDC, resolved on the final netlist with its clock tree, so that the port
# budgets keep the reference to the mean clock arrival that sign-off timed
read_db $::env(VIEW_DB)
foreach lib $::env(VIEW_LIBS) { read_liberty $lib }
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
write_sdc -no_timestamp $::env(VIEW_OUT)
