# the constraints of one mode as plain SDC, resolved on the final netlist
read_db $::env(VIEW_DB)
foreach lib $::env(VIEW_LIBS) { read_liberty $lib }
read_sdc $::env(VIEW_SDC)
write_sdc -no_timestamp $::env(VIEW_OUT)
