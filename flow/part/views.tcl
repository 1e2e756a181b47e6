# the partition's views for the top: one corner a session, from constraints
# without driving cells, so that no arc counts the port driver
foreach lib $::env(VIEW_LIBS) { read_liberty $lib }
read_db $::env(VIEW_DB)
set ::env(SDC_FOR_VIEWS) 1
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
close [file tempfile spef .spef]
write_spef $spef
read_spef $spef
file delete $spef
set_propagated_clock [all_clocks]
write_timing_model -library_name sccc_part_$::env(VIEW_CORNER) $::env(VIEW_OUT)/sccc_part_$::env(VIEW_CORNER).lib
if {$::env(VIEW_CORNER) eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_OUT)/sccc_part.lef
}
