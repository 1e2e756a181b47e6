# the top's views for the chip: one corner a session, from constraints without driving cells
foreach lib $::env(VIEW_LIBS) { read_liberty $lib }
read_db $::env(VIEW_DB)
set ::env(SDC_FOR_VIEWS) 1
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set_propagated_clock [all_clocks]
write_timing_model -library_name sccc_top_$::env(VIEW_CORNER) $::env(VIEW_OUT)/sccc_top_$::env(VIEW_CORNER).lib

# abstract; TopMetal2 stays free for the chip grid
if {$::env(VIEW_CORNER) eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_OUT)/sccc_top.lef
  set in [open $::env(VIEW_OUT)/sccc_top.lef]
  set text [read $in]
  close $in
  if {[string first "LAYER TopMetal2" $text] >= 0} {
    utl::error FLW 448 "the top's abstract blocks TopMetal2, which belongs to the chip grid"
  }
}
