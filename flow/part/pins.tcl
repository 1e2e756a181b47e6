# pins are placed in the floorplan, ahead of the power grid
clear_io_pin_constraints
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Every signal pin lies on the top edge, packed from its left end (the pin
# corner) in groups by name prefix, the text before the first underscore.
# Groups follow PART_PIN_ORDER, then any other prefix in name order; inside
# a group the inputs come first, then the outputs, each in name order. The
# ports come from the netlist, so a port's width can change freely.
set groups [dict create]
foreach port [get_ports *] {
  set name [get_name $port]
  set prefix [lindex [split $name _\[] 0]
  dict lappend groups $prefix [list [get_property $port direction] $name]
}
set order [lmap prefix $::env(PART_PIN_ORDER) { if {[dict exists $groups $prefix]} { set prefix } else continue }]
foreach prefix [lsort [dict keys $groups]] {
  if {$prefix ni $order} { lappend order $prefix }
}
set names {}
foreach prefix $order {
  set ports [dict get $groups $prefix]
  foreach direction {input output} {
    set group [lmap entry $ports { if {[lindex $entry 0] eq $direction} { lindex $entry 1 } else continue }]
    lappend names {*}[lsort -dictionary $group]
  }
}

# pins alternate between the two upright layers, one track pitch apart, so
# that each layer carries a pin every second pitch
set pitch $::env(PART_PIN_PITCH)
set x [expr {$::env(PART_PIN_START) + [$die xMin] / double($dbu)}]
set y [expr {[$die yMax] / double($dbu)}]
set layers $::env(PART_PIN_LAYERS)
set index 0
foreach name $names {
  set layer [lindex $layers [expr {$index % [llength $layers]}]]
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size {0.2 0.72} -force_to_die_boundary
  set x [expr {$x + $pitch}]
  incr index
}
if {$x > [$die xMax] / double($dbu)} {
  utl::error FLW 461 "[llength $names] pins need [format %.2f [expr {$x - $::env(PART_PIN_START)}]] um of the top edge"
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] { $pin setPlacementStatus FIRM }
}
puts [format "pins: %d on the top edge from x %.2f to %.2f um, groups %s" [llength $names] \
  $::env(PART_PIN_START) [expr {$x - $pitch}] $order]

# The upper rows under the pins are kept for the inputs' antenna diodes,
# which go in after global placement, once the ports are buffered.
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set diode_rows [odb::dbBlockage_create $block [$core xMin] [expr {[$core yMax] - $::env(PART_DIODE_ROWS) * $row_height}] \
  [expr {int(($x + 10.0) * $dbu)}] [$core yMax]]
