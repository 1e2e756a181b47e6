# power of a stage's DEF at the typical corner, on wires estimated from
# the placement and the workload's activity that sign-off's power check
# simulated on the same netlist; a table by cell kind and the total
foreach lib $::env(POWER_LIBS) { read_liberty $lib }
foreach lef $::env(POWER_LEFS) { read_lef $lef }
read_def $::env(POWER_DEF)
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

namespace eval ::so {}
source $::env(POWER_ACTIVITY)

set missing 0
set kinds [dict create]
foreach inst [get_cells *] {
  set cell [get_property $inst ref_name]
  set power [sta::instance_power $inst [sta::cmd_scene]]
  set total [lindex $power 3]
  set name [get_full_name $inst]
  if {[string match "sg13g2_sdf*" $cell] || [string match "sg13g2_df*" $cell]} {
    set kind flip-flops
  } elseif {$cell eq $::env(CLOCK_GATE_CELL)} {
    set kind clock-gates
  } elseif {[regexp {^(clkbuf|clkload|delaybuf|cts)} $name] || [regexp {^clk} $name]} {
    set kind clock-tree
  } elseif {[string match "sg13g2_buf*" $cell] || [string match "sg13g2_inv*" $cell]} {
    set kind buffers-inverters
  } elseif {[string match "RM_*" $cell] || [string match "sccc_*" $cell]} {
    set kind macros
  } else {
    set kind other
  }
  dict incr counts $kind
  dict set kinds $kind [expr {[dict exists $kinds $kind] ? [dict get $kinds $kind] + $total : $total}]
}
set sum 0.0
foreach kind [lsort [dict keys $kinds]] {
  set mw [expr {[dict get $kinds $kind] * 1e3}]
  set sum [expr {$sum + $mw}]
  puts [format "power %-18s %6d cells %8.3f mW" $kind [dict get $counts $kind] $mw]
}
puts [format "power total %.3f mW" $sum]
