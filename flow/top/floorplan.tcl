source [file join [file dirname [info script]] geometry.tcl]

# notch kept free for the demodulator on every layer
set notch [list $notch_x $notch_y $die_w $die_h]
create_blockage -region $notch
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    odb::dbObstruction_create $block $layer \
      [expr {round($notch_x * $dbu)}] [expr {round($notch_y * $dbu)}] \
      [expr {round($die_w * $dbu)}] [expr {round($die_h * $dbu)}]
  }
}

# rows only where the top's logic goes: left of the hub above u_part0, the two logic channels
# between the bank strips, and the band under the notch, never under the rail pair along the notch's
# lower edge; the gaps next to partitions stay wiring channels
set site [[lindex [$block getRows] 0] getSite]
foreach row [$block getRows] {
  odb::dbRow_destroy $row
}

proc add_rows {block site x0 y0 x1 y1 rails} {
  set dbu $::dbu
  set core [$block getCoreArea]
  set width [$site getWidth]
  set height [$site getHeight]
  set first [expr {int(ceil((round($y0 * $dbu) - [$core yMin]) / double($height)))}]
  set last [expr {int(floor((round($y1 * $dbu) - [$core yMin]) / double($height))) - 1}]
  set left [expr {[$core xMin] + int(ceil((round($x0 * $dbu) - [$core xMin]) / double($width))) * $width}]
  set sites [expr {(round($x1 * $dbu) - $left) / $width}]
  set rails_low [expr {round([lindex $rails 0] * $dbu) - $height}]
  set rails_high [expr {round([lindex $rails 1] * $dbu)}]
  for {set index $first} {$index <= $last} {incr index} {
    set y [expr {[$core yMin] + $index * $height}]
    if {$y + $height > $rails_low && $y < $rails_high} {
      continue
    }
    set orient [expr {$index % 2 ? "MX" : "R0"}]
    odb::dbRow_create $block "ROW_${index}_$left" $site $left $y \
      $orient HORIZONTAL $sites $width
  }
}

# rails right below the wide pair found no via to the grid, so six more rows stay clear
set rails [list [expr {$notch_y - $ring_band - 6 * $row_h}] $notch_y]
set part0_top [expr {$core_y0 + 2 * $part_h + $gap_01 + $row_h}]
add_rows $block $site $core_x0 $part0_top $hub_x0 $core_y1 $rails
set strip_x1 [expr {$strip_x + $strip_w}]
set halo [lindex $::env(MACRO_PLACE_HALO) 1]
add_rows $block $site $strip_x [expr {[lindex $strip_y 0] + $bank_h + $halo}] $strip_x1 [expr {[lindex $strip_y 1] - $halo}] $rails
add_rows $block $site $strip_x [expr {[lindex $strip_y 2] + $bank_h + $halo}] $strip_x1 [expr {[lindex $strip_y 3] - $halo}] $rails
add_rows $block $site $notch_x $hub_y0 $core_x1 $notch_y $rails

source [file join [file dirname [info script]] pins.tcl]
