# Tie cells, one for each group of at most PART_TIE_FANOUT tied pins. The
# floorplan would give every tied pin a tie cell of its own (about 3,800
# reset pins of flip-flops without a reset, 4 % of the cell area), so the
# flow skips that and the tied pins are grouped here, in the order of a
# serpentine over bands of rows from the first placement, each group's tie
# at its centre, before the placer would buffer the tied nets instead.
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band [expr {int(30 * $dbu)}]
set fanout $::env(PART_TIE_FANOUT)

set number 0
foreach {name port} $::env(PART_TIE_CELLS) {
  set master [$db findMaster $name]
  foreach tie [$block getInsts] {
    if {[$tie getMaster] ne $master} continue
    set net [[$tie findITerm $port] getNet]
    if {$net eq "NULL"} continue
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] eq $tie} continue
      lassign [[$iterm getInst] getLocation] x y
      set row [expr {$y / $band}]
      lappend loads [list $row [expr {$row % 2 ? -$x : $x}] $iterm]
    }
    # a tie that also drives ports keeps only the ports, which the scan
    # stitch may take from it
    set ports [llength [$net getBTerms]]
    if {![llength $loads] || ([llength $loads] <= $fanout && !$ports)} continue
    set loads [lsort -integer -index 0 [lsort -integer -index 1 $loads]]
    for {set first 0} {$first < [llength $loads]} {incr first $fanout} {
      set group [lrange $loads $first [expr {$first + $fanout - 1}]]
      if {$first == 0 && !$ports} {
        set driver $tie
        set group_net $net
      } else {
        set driver [odb::dbInst_create $block $master "tie_$number"]
        set group_net [odb::dbNet_create $block "tie_net_$number"]
        [$driver findITerm $port] connect $group_net
        incr number
      }
      set sx 0
      set sy 0
      foreach load $group {
        set iterm [lindex $load 2]
        lassign [[$iterm getInst] getLocation] x y
        incr sx $x
        incr sy $y
        if {$group_net ne $net} {
          $iterm disconnect
          $iterm connect $group_net
        }
      }
      $driver setLocation [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]
      $driver setPlacementStatus PLACED
    }
  }
}
global_connect
puts "ties: $number tie cells added, each driving at most $fanout pins"
