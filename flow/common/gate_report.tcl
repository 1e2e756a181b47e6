# every clock gate's enable check, setup and hold, with the buffer levels and
# the sinks (registers and gates) of the tree below it, ranked by setup slack;
# on sign-off's SPEF, or on wires extracted from the routed database
foreach lib $::env(REPORT_LIBS) { read_liberty $lib }
read_db $::env(REPORT_DB)
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
if {[info exists ::env(REPORT_SPEF)]} {
  read_spef $::env(REPORT_SPEF)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  close [file tempfile spef .spef]
  write_spef $spef
  read_spef $spef
  file delete $spef
}

# buffer levels and sinks below a net of the tree
proc subtree {net} {
  set depth 0
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isSequential]} {
      incr registers
      continue
    }
    set output {}
    foreach other [[$iterm getInst] getITerms] {
      if {[$other isOutputSignal]} { set output [$other getNet] }
    }
    if {$output eq "" || $output eq "NULL"} continue
    lassign [subtree $output] below count
    set depth [expr {max($depth, $below + 1)}]
    incr registers $count
  }
  return [list $depth $registers]
}

set block [ord::get_db_block]
set rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(CLOCK_GATE_CELL)} continue
  set name [$inst getName]
  lassign [subtree [[$inst findITerm GCLK] getNet]] depth registers
  set pin [get_pins [string map {[ \\[ ] \\]} $name]/GATE]
  set setup [get_property $pin slack_max]
  set hold [get_property $pin slack_min]
  lappend rows [list $name $depth $registers $setup $hold]
}
if {![llength $rows]} { error "gate report: no $::env(CLOCK_GATE_CELL) in the design" }

set worst_setup [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 3}]]
set worst_hold [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 4}]]
puts [format "gates %s: %d gates, worst enable setup %.3f ns, worst enable hold %.3f ns" \
  $::env(SDC_MODE) [llength $rows] $worst_setup $worst_hold]
puts "gate levels sinks setup_ns hold_ns"
foreach row [lsort -real -index 3 $rows] {
  lassign $row name depth registers setup hold
  puts [format "%s %d %d %.3f %.3f" $name $depth $registers $setup $hold]
}
puts "deepest trees"
foreach row [lrange [lsort -integer -decreasing -index 1 $rows] 0 9] {
  lassign $row name depth registers setup hold
  puts [format "%s %d %d %.3f %.3f" $name $depth $registers $setup $hold]
}
