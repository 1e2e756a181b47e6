# An antenna diode on every input port's net, in the rows kept free under the
# pins. The top's wire to a pin is longer than anything the partition's own
# antenna check sees, and the abstract carries no antenna area, so the diode
# goes in here, on the port's side of the input buffer. The clock port is
# left out: its net belongs to the tree.
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box yMax] == [$core yMax] && [$box xMin] == [$core xMin]} {
    set kept [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbBlockage_destroy $blockage
  }
}
if {![info exists kept]} { utl::error FLW 462 "no diode rows kept under the pins" }

set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= [lindex $kept 1]} { lappend rows [list [$box yMin] [$box xMin] [$row getOrient] [[$row getSite] getWidth]] }
}
set rows [lsort -integer -decreasing -index 0 $rows]
if {![llength $rows]} { utl::error FLW 463 "no row under the pins" }

set master [$db findMaster sg13g2_antennanp]
set width [$master getWidth]
set inputs {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getName] eq "clk" || [$bterm getNet] eq "NULL"} continue
  set box [[lindex [$bterm getBPins] 0] getBBox]
  lappend inputs [list [expr {([$box xMin] + [$box xMax]) / 2}] $bterm]
}

# each diode takes the first row in which it can stand within reach of its
# pin, else the row that has room nearest to it
set reach [expr {int(6.0 * $dbu)}]
set free [lrepeat [llength $rows] [lindex $kept 0]]
set count 0
set farthest 0
foreach entry [lsort -integer -index 0 $inputs] {
  lassign $entry centre bterm
  set best -1
  for {set index 0} {$index < [llength $rows]} {incr index} {
    lassign [lindex $rows $index] y x0 orient site
    set want [expr {$x0 + (($centre - $width / 2 - $x0) / $site) * $site}]
    set x [expr {max($want, [lindex $free $index])}]
    if {$x - $want <= $reach} { set best $index; break }
    if {$best < 0 || $x < $best_x} { set best $index; set best_x $x }
  }
  lassign [lindex $rows $best] y x0 orient site
  set want [expr {$x0 + (($centre - $width / 2 - $x0) / $site) * $site}]
  set x [expr {max($want, [lindex $free $best])}]
  set farthest [expr {max($farthest, abs($x + $width / 2 - $centre))}]
  set diode [odb::dbInst_create $block $master "port_diode_$count"]
  $diode setOrient $orient
  $diode setLocation $x $y
  $diode setPlacementStatus FIRM
  [$diode findITerm A] connect [$bterm getNet]
  $diode setDoNotTouch 1
  lset free $best [expr {$x + $width}]
  incr count
}
global_connect
puts [format "diodes: %d on input ports in %d rows, at most %.2f um from their pins" \
  $count [llength $rows] [expr {double($farthest) / $dbu}]]
