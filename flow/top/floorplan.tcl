source [file join [file dirname [info script]] geometry.tcl]

# Notch kept free for the demodulator on every metal layer. Cut layers are left out, since no
# via fits without its metals, and a cut blockage counts as a neighbour of the rails' last vias.
set notch [list $notch_x $notch_y $die_w $die_h]
create_blockage -region $notch
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer \
      [expr {round($notch_x * $dbu)}] [expr {round($notch_y * $dbu)}] \
      [expr {round($die_w * $dbu)}] [expr {round($die_h * $dbu)}]
  }
}

# rows only where the top's logic goes: above u_part0 and in the hub and the band, clear of the banks'
# halo and of the rail pair along the notch's lower edge; the gaps next to partitions stay wiring channels
set site [[lindex [$block getRows] 0] getSite]
foreach row [$block getRows] {
  odb::dbRow_destroy $row
}

set halo [lindex $::env(MACRO_PLACE_HALO) 1]
set keepouts {}
dict for {key spot} $bank_place {
  lassign $spot x y
  lappend keepouts [list [expr {$x - $halo}] [expr {$y - $halo}] [expr {$x + $bank_w + $halo}] [expr {$y + $bank_h + $halo}]]
}

# rails right below the wide pair found no via to the grid, so six more rows stay clear
lappend keepouts [list $core_x0 [expr {$notch_y - $ring_band - 6 * $row_h}] $core_x1 $notch_y]

proc add_rows {block site x0 y0 x1 y1 keepouts} {
  set dbu $::dbu
  set core [$block getCoreArea]
  set width [$site getWidth]
  set height [$site getHeight]
  set first [expr {int(ceil((round($y0 * $dbu) - [$core yMin]) / double($height)))}]
  set last [expr {int(floor((round($y1 * $dbu) - [$core yMin]) / double($height))) - 1}]
  for {set index $first} {$index <= $last} {incr index} {
    set y [expr {[$core yMin] + $index * $height}]

    # pieces of the row left free by the keep-outs
    set pieces [list [list [expr {round($x0 * $dbu)}] [expr {round($x1 * $dbu)}]]]
    foreach box $keepouts {
      lassign $box kx0 ky0 kx1 ky1
      if {$y + $height <= round($ky0 * $dbu) || $y >= round($ky1 * $dbu)} {
        continue
      }
      set cut {}
      foreach piece $pieces {
        lassign $piece px0 px1
        if {$px0 < round($kx0 * $dbu)} {
          lappend cut [list $px0 [expr {min($px1, round($kx0 * $dbu))}]]
        }
        if {$px1 > round($kx1 * $dbu)} {
          lappend cut [list [expr {max($px0, round($kx1 * $dbu))}] $px1]
        }
      }
      set pieces $cut
    }

    set orient [expr {$index % 2 ? "MX" : "R0"}]
    foreach piece $pieces {
      lassign $piece px0 px1
      set left [expr {[$core xMin] + int(ceil(($px0 - [$core xMin]) / double($width))) * $width}]
      set sites [expr {($px1 - $left) / $width}]
      if {$sites > 0} {
        odb::dbRow_create $block "ROW_${index}_$left" $site $left $y $orient HORIZONTAL $sites $width
      }
    }
  }
}

set part0_top [expr {[lindex [dict get $part_place u_part0] 1] + $part_h + $row_h}]
add_rows $block $site $core_x0 $part0_top $hub_x0 $core_y1 $keepouts

# the hub's rows below the notch run on through the band in one piece, because rows that abut at the
# notch's edge leave the grid without straps over the hub's part
add_rows $block $site $hub_x0 $hub_y0 $core_x1 $notch_y $keepouts
add_rows $block $site $hub_x0 $notch_y $hub_x1 $core_y1 $keepouts

# A long top wire into a partition input breaks the antenna rule unless a diode sits near the pin,
# and the channels have no rows. The pin edge along the top or bottom gets a strip of rows just
# outside the macro halo, under a soft blockage, so that only the diodes and the repairs that
# legalization moves land there. A strip beside a side edge would hold rails that no strap crosses.
set strip_offset [lindex $::env(MACRO_PLACE_HALO) 0]
set strip_depth 10.0
set strip_corner 150.0
dict for {name spot} $part_place {
  lassign $spot x0 y0 orient
  set x1 [expr {$x0 + $part_w}]
  set y1 [expr {$y0 + $part_h}]
  set flip_x [expr {$orient in {MY R180}}]
  set flip_y [expr {$orient in {MX R180}}]
  # the strip stops short of the pin corner, where the channels' wires turn into the hub
  set strips {}
  set sx0 [expr {$flip_x ? $x0 + $strip_corner : $x0}]
  set sx1 [expr {$flip_x ? $x1 : $x1 - $strip_corner}]
  if {$flip_y} {
    lappend strips [list $sx0 [expr {$y0 - $strip_offset - $strip_depth}] $sx1 [expr {$y0 - $strip_offset}]]
  } else {
    lappend strips [list $sx0 [expr {$y1 + $strip_offset}] $sx1 [expr {$y1 + $strip_offset + $strip_depth}]]
  }
  foreach strip $strips {
    lassign $strip sx0 sy0 sx1 sy1
    add_rows $block $site $sx0 $sy0 $sx1 $sy1 $keepouts
    set blockage [odb::dbBlockage_create $block [expr {round($sx0 * $dbu)}] [expr {round($sy0 * $dbu)}] \
      [expr {round($sx1 * $dbu)}] [expr {round($sy1 * $dbu)}]]
    $blockage setSoft
  }
}

source [file join [file dirname [info script]] pins.tcl]
