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

# rows wherever the hub's logic can go: the hub block around the banks, the band and the strip
set site [[lindex [$block getRows] 0] getSite]
foreach row [$block getRows] {
  odb::dbRow_destroy $row
}

# Keep-outs: banks with their halo, partitions with a row's gap along the pin edge and a wider
# one along the side edges, the channels between partitions, and the notch
set keepouts {}
dict for {key spot} $bank_place {
  lassign $spot x y
  lappend keepouts [list [expr {$x - $halo}] [expr {$y - $halo}] [expr {$x + $bank_w + $halo}] [expr {$y + $bank_h + $halo}]]
}
dict for {name spot} $part_place {
  lassign $spot x y orient
  set below [expr {$orient eq "MX" ? $row_h : 0}]
  set above [expr {$orient eq "MX" ? 0 : $row_h}]
  lappend keepouts [list [expr {$x - $side_gap}] [expr {$y - $below}] [expr {$x + $part_w + $side_gap}] [expr {$y + $part_h + $above}]]
}
lappend keepouts [list [expr {$core_x0 + $part_w}] [expr {$band_y1 - $row_h}] [expr {$core_x0 + $part_w + $channel}] $core_y1]
lappend keepouts [list [expr {$hub_x1 + $part_w}] $core_y0 [expr {$hub_x1 + $part_w + $channel}] [expr {$band_y0 + $row_h}]]
# The rows under the notch end a row below it: a row ending on its edge has its top rail cut away by
# the notch's Metal1 obstruction, and the cells on that rail lose their supply.
lappend keepouts [list $notch_x [expr {$notch_y - $row_h}] $core_x1 $core_y1]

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
add_rows $block $site $core_x0 $core_y0 $core_x1 $core_y1 $keepouts

# A long top wire into a partition input breaks the antenna rule unless a diode sits near the pin.
# Along each pin edge's run of pins, the first rows of the band or the strip lie under a soft
# blockage, so that only the diodes and what legalization moves land there.
set diode_depth [expr {2 * $row_h}]
set diode_reach 20.0
set pin_x0 $part_w
set pin_x1 0.0
foreach mterm [$part_master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set pin_x0 [expr {min($pin_x0, [$box xMin] / double($dbu))}]
      set pin_x1 [expr {max($pin_x1, [$box xMax] / double($dbu))}]
    }
  }
}
set diode_strips {}
dict for {name spot} $part_place {
  lassign $spot x y orient
  set sx0 [expr {max($x, $x + $pin_x0 - $diode_reach)}]
  set sx1 [expr {min($x + $part_w, $x + $pin_x1 + $diode_reach)}]
  if {$orient eq "MX"} {
    set sy1 [expr {$y - $row_h}]
    set sy0 [expr {$sy1 - $diode_depth}]
  } else {
    set sy0 [expr {$y + $part_h + $row_h}]
    set sy1 [expr {$sy0 + $diode_depth}]
  }
  lappend diode_strips [list $sx0 $sy0 $sx1 $sy1]
  set blockage [odb::dbBlockage_create $block [expr {round($sx0 * $dbu)}] [expr {round($sy0 * $dbu)}] \
    [expr {round($sx1 * $dbu)}] [expr {round($sy1 * $dbu)}]]
  $blockage setSoft
}
utl::info FLW 419 [format "diode rows along the pin edges from %.2f to %.2f um of each partition" $pin_x0 $pin_x1]

# The first stretch of the strip holds no cells. The llr input and the band's logic otherwise
# spread right of the notch's edge, and their nets crossed the strip's mouth beside u_part3's
# (377 nets where u_part3 has 240 pins).
create_blockage -region [list $notch_x $band_y0 [expr {$notch_x + $::env(TOP_STRIP_MOUTH)}] $notch_y]

source [file join [file dirname [info script]] pins.tcl]
