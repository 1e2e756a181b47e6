source [file join [file dirname [info script]] geometry.tcl]

# Sizes from the drop estimate on the placed top (record top_ir_l). The top's own Metal5 stays
# within 15 % of the height of the band, the strip and the bank channels, which the track budget
# leaves to the grid. The TopMetal1 straps are 10 um wide, or as wide as the partitions' strap pins
# where those are wider, since each top strap lands on a pin's whole width.
set ::top_strap_width [expr {max(10.0, $strap_width)}]
set ::metal5_width 1.5
set ::metal5_rows 6
set ::stack_columns 20
set ::narrow_columns 10

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The channels between side-by-side partitions and a strip beside every partition side edge hold
# no rows, and straps there would only shut the channel's tracks. They are blocked for the grid
# alone below TopMetal1; pdn_join.tcl takes the blockages away again.
set ::grid_blocks {}
set ::grid_block_boxes {}
proc grid_block {x0 y0 x1 y1} {
  lappend ::grid_block_boxes [list $x0 $y0 $x1 $y1]
  foreach name {Metal1 Metal2 Metal3 Metal4 Metal5} {
    lappend ::grid_blocks [odb::dbObstruction_create [ord::get_db_block] [[ord::get_db_tech] findLayer $name] \
      [expr {round($x0 * $::dbu)}] [expr {round($y0 * $::dbu)}] [expr {round($x1 * $::dbu)}] [expr {round($y1 * $::dbu)}]]
  }
}
set outlines [lmap inst $partitions {
  set box [$inst getBBox]
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}
}]
foreach outline $outlines {
  lassign $outline x0 y0 x1 y1
  grid_block [expr {$x0 - $side_gap}] $y0 $x0 $y1
  grid_block $x1 $y0 [expr {$x1 + $side_gap}] $y1

  # the channel to a partition beside it in the same row
  foreach other $outlines {
    lassign $other ox0 oy0 ox1 oy1
    if {$oy0 == $y0 && $ox0 > $x1 && $ox0 - $x1 < 100.0} {
      grid_block $x1 $y0 $ox0 $y1
    }
  }
}

# ring along the outer edges; the notch's obstructions cut it open there
define_pdn_grid -name top -voltage_domains CORE -pins TopMetal1
add_pdn_ring -grid top -layers {Metal5 TopMetal1} -widths $ring_width -spacings $ring_spacing \
  -core_offsets $ring_offset

# Rails, and Metal3 straps in the middle of a row. A strap over a rail of its own net would take
# that rail's stacked vias, and meet the rail only through one via array along their whole overlap.
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid top -layer Metal3 -width 1.0 -pitch [expr {6 * $row_h}] -starts_with GROUND \
  -offset [expr {2.5 * $row_h - 0.5}] -spacing [expr {3 * $row_h - 1.0}]

# TopMetal1 straps on the partitions' pitch and offset, in phase with u_part0, whose grid the hub
# block's whole pitches carry on to u_part2
set vss_centre [expr {[lindex [dict get $part_strap_x u_part0 VSS] 0] - $core_x0}]
set vdd_centre [expr {[lindex [dict get $part_strap_x u_part0 VDD] 0] - $core_x0}]
set vss_centre [expr {fmod($vss_centre, $strap_pitch)}]
set vdd_centre [expr {fmod($vdd_centre, $strap_pitch)}]
if {$vss_centre < $vdd_centre} {
  set first_net GROUND
  set first_x $vss_centre
  set second_x $vdd_centre
} else {
  set first_net POWER
  set first_x $vdd_centre
  set second_x $vss_centre
}
add_pdn_stripe -grid top -layer TopMetal1 -width $::top_strap_width -pitch $strap_pitch \
  -offset $first_x -spacing [expr {$second_x - $first_x - $::top_strap_width}] \
  -starts_with $first_net -extend_to_core_ring

# Stacked vias from the rails take nearly the strap's width. Their cuts set most of the drop in the
# dense logic beside u_part2 at four columns, and at this width they take about a fifth of the
# Metal2 and Metal4 tracks of the top's own area.
add_pdn_connect -grid top -layers {Metal1 TopMetal1} -max_columns $::stack_columns
add_pdn_connect -grid top -layers {Metal3 TopMetal1} -max_columns $::stack_columns
add_pdn_connect -grid top -layers {Metal5 TopMetal1}

# banks: Metal5 across their Metal4 supply pins
define_pdn_grid -name banks -macro -cells [$bank_master getName] -grid_over_boundary
add_pdn_stripe -grid banks -layer Metal5 -width 2.0 -pitch 15.0 -offset 4.0
add_pdn_connect -grid banks -layers {Metal4 Metal5}
add_pdn_connect -grid banks -layers {Metal5 TopMetal1}
