# the clock gates that synthesis added come with their test enable tied low:
# join each to the test enable of the level's run gate (scan_en or
# test_mode), so that in shift and under test_mode every flip-flop is clocked
set block [ord::get_db_block]
set run_gate [$block findInst u_run_gate.u_cell]
if {$run_gate eq "NULL"} { error "gate test enable: no instance u_run_gate.u_cell" }
set test_enable [[$run_gate findITerm SCE] getNet]
if {$test_enable eq "NULL"} { error "gate test enable: u_run_gate.u_cell/SCE is open" }

set joined 0
set old_nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(CLOCK_GATE_CELL)} continue
  set pin [$inst findITerm SCE]
  set net [$pin getNet]
  if {$net eq $test_enable} continue
  if {$net ne "NULL"} { lappend old_nets $net }
  $pin disconnect
  $pin connect $test_enable
  incr joined
}

# tie cells left without a load
set ties 0
foreach net [lsort -unique $old_nets] {
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] } else { incr loads }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    foreach driver $drivers { odb::dbInst_destroy $driver; incr ties }
    odb::dbNet_destroy $net
  }
}
puts "clock gates: $joined test enables joined to [$test_enable getName], $ties tie cells removed"
