source [file join [file dirname [info script]] geometry.tcl]

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and Metal3 straps that end at a partition's side edge sit on the tracks of its Metal3
# pins and shut them in, and the gaps have no rows to feed, so a strip of 10 um beside each side
# edge is blocked for the grid alone; pdn_join.tcl takes the blockage away again.
set ::side_strips {}
set strip [expr {round(10.0 * $dbu)}]
foreach inst $partitions {
  set edge [$inst getBBox]
  foreach name {Metal1 Metal2 Metal3} {
    set layer [[ord::get_db_tech] findLayer $name]
    lappend ::side_strips [odb::dbObstruction_create $block $layer \
      [expr {[$edge xMin] - $strip}] [$edge yMin] [$edge xMin] [$edge yMax]]
    lappend ::side_strips [odb::dbObstruction_create $block $layer \
      [$edge xMax] [$edge yMin] [expr {[$edge xMax] + $strip}] [$edge yMax]]
  }
}

# ring along the outer edges, straps on the partitions' TopMetal1 pitch
define_pdn_grid -name top -voltage_domains CORE -pins TopMetal1
add_pdn_ring -grid top -layers {Metal5 TopMetal1} -widths $ring_width -spacings $ring_spacing \
  -core_offsets $ring_offset
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins

# Metal3 straps sit on rails of their own net, so they never cover a rail of the other one
add_pdn_stripe -grid top -layer Metal3 -width 1.0 -pitch [expr {6 * $row_h}] -starts_with GROUND \
  -offset [expr {2 * $row_h}] -spacing [expr {3 * $row_h - 1.0}]

# TopMetal1 straps on the partitions' pitch and offset, in phase with u_part1 and u_part0 at the core's
# left edge; the mirrored partitions' straps fall between and are carried on by themselves
if {$strap_offset < $strap_vss_offset} {
  set first_net POWER
  set first_x $strap_offset
  set second_x $strap_vss_offset
} else {
  set first_net GROUND
  set first_x $strap_vss_offset
  set second_x $strap_offset
}
add_pdn_stripe -grid top -layer TopMetal1 -width $strap_width -pitch $strap_pitch \
  -offset $first_x -spacing [expr {$second_x - $first_x - $strap_width}] \
  -starts_with $first_net -extend_to_core_ring

# The hub's rows start up to a pitch away from the first strap of each net; a pair at its left
# edge feeds the rows' ends, which otherwise hang on long Metal1 and Metal3 runs.
add_pdn_stripe -grid top -layer TopMetal1 -width $strap_width -spacing $strap_width \
  -pitch [expr {$core_x1 - $core_x0}] -number_of_straps 1 -starts_with POWER -extend_to_core_ring \
  -offset [expr {$hub_x0 - $core_x0 + $strap_width}]

# the straps under the notch end on a rail pair along its lower edge
add_pdn_stripe -grid top -layer Metal5 -width $ring_width -spacing $ring_spacing \
  -pitch [expr {$core_y1 - $core_y0}] -number_of_straps 1 -extend_to_core_ring \
  -offset [expr {$notch_y - $core_y0 - $ring_offset - 1.5 * $ring_width - $ring_spacing}]

add_pdn_connect -grid top -layers {Metal1 Metal3}
add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {Metal3 TopMetal1}
add_pdn_connect -grid top -layers {Metal5 TopMetal1}

# banks: Metal5 across their Metal4 supply pins, which also spreads the hub's current sideways
define_pdn_grid -name banks -macro -cells [$bank_master getName] -grid_over_boundary
add_pdn_stripe -grid banks -layer Metal5 -width 2.0 -pitch 15.0 -offset 4.0
add_pdn_connect -grid banks -layers {Metal4 Metal5}
add_pdn_connect -grid banks -layers {Metal5 TopMetal1}
