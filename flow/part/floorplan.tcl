# core size from the netlist: flip-flops count at their scan twin's area, so
# that the core holds the partition at PART_UTILIZATION once scan is in
source $::env(SCAN_MAP_TCL)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set cell_area 0.0
set macro_area 0.0
set macro_width 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[dict exists $scan_map [$master getName]]} {
    set master [$db findMaster [dict get $scan_map [$master getName]]]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    set macro_width [expr {max($macro_width, double([$master getWidth]) / $dbu)}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($cell_area + $macro_area) / $::env(PART_UTILIZATION)}]

# width of (n + 1/2) strap pitches, the nearest to a square core, so that
# mirrored copies keep the top's straps on their pins; height of whole rows, with one spare row above and
# below the core that keeps the rails' ends inside the die
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set row_height [expr {double([$site getHeight]) / $dbu}]
set pitch $::env(GRID_STRAP_PITCH)
set pitches [expr {max(round(sqrt($core_area) / $pitch - 0.5), ceil($macro_width / $pitch))}]
set width [expr {($pitches + 0.5) * $pitch}]
set height [expr {$row_height * ceil($core_area / $width / $row_height)}]

puts [format "partition: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um" \
  $cell_area $macro_area $width $height]
set ::env(DIE_AREA) [list 0 0 $width [expr {$height + 2 * $row_height}]]
set ::env(CORE_AREA) [list 0 $row_height $width [expr {$height + $row_height}]]
