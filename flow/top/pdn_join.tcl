source [file join [file dirname [info script]] geometry.tcl]

# The grid leaves a gap at each partition edge and stops at the core's edge over the top row, so
# every partition strap is carried on in TopMetal1: down or up to the ring rail of its net on the
# outer edge, and across the band or the strip to the top's straps there. A track under the notch
# ends below it, where the strip's Metal5 and Metal3 straps join it; nothing goes into the notch.
set tech [ord::get_db_tech]

# The partition's own TopMetal1 fill may reach its outline, and the kit keeps filler 3 um from
# other TopMetal1, so the top's TopMetal1 stays that far from a partition but at its strap pins.
set setback [expr {round(3.0 * $dbu)}]
set outlines [lmap inst $partitions {
  set box [$inst getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]

# the grid's blockages beside the partitions, see pdn.tcl
foreach obstruction $::grid_blocks {
  odb::dbObstruction_destroy $obstruction
}

# Every net of a partition's pins turns toward the hub at its pin corner, and the rail stacks under
# the TopMetal1 strap there close the Metal2 and Metal4 tracks in each row. Global routing ended
# three gcell edges one track over its reserve in front of u_part2's corner, under its first VSS
# strap, so the stacks go from a box in front of every pin corner; the rails there are fed from the
# straps beside it.
set corner_reach 60.0
set corner_depth 110.0
set corner_stacks 0
foreach inst $partitions {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - round($side_gap * $dbu)}]
  set x1 [expr {[$box xMin] + round($corner_reach * $dbu)}]
  if {[$inst getOrient] eq "MX"} {
    set y0 [expr {[$box yMin] - round($corner_depth * $dbu)}]
    set y1 [$box yMin]
  } else {
    set y0 [$box yMax]
    set y1 [expr {[$box yMax] + round($corner_depth * $dbu)}]
  }
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      set doomed {}
      foreach sbox [$swire getWires] {
        set cx [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
        set cy [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
        if {$cx <= $x0 || $cx >= $x1 || $cy <= $y0 || $cy >= $y1} continue
        if {[$sbox isVia]} {
          set via [$sbox getTechVia]
          if {$via eq "NULL"} { set via [$sbox getBlockVia] }
          if {[string match {via[1-5]_*} [$via getName]]} { lappend doomed $sbox }
        } elseif {[[$sbox getTechLayer] getName] in {Metal2 Metal3 Metal4 Metal5}
                  && [$sbox getDX] < $::top_strap_width * $dbu && [$sbox getDY] < $::top_strap_width * $dbu} {
          # the stacks' own metal patches
          lappend doomed $sbox
        }
      }
      foreach sbox $doomed { odb::dbSBox_destroy $sbox }
      incr corner_stacks [llength $doomed]
    }
  }
}
utl::info FLW 457 "$corner_stacks stacked vias and patches taken from the boxes in front of the pin corners"

set top_metal [$tech findLayer TopMetal1]
set metal5 [$tech findLayer Metal5]
set spacing [$top_metal getSpacing]
set half [expr {round($::top_strap_width * $dbu / 2)}]
set tolerance [expr {round(0.1 * $dbu)}]
set cut_pitch [expr {round(0.84 * $dbu)}]
set cut_margin [expr {round(0.82 * $dbu)}]
set notch_bottom [expr {round(($notch_y - 2.0) * $dbu)}]
set notch_left [expr {round($notch_x * $dbu)}]

# TopVia1 arrays from Metal5 to TopMetal1 as one via each, since the technology wants at least
# two cuts in a via on a wire wider than 1.4 um
proc cut_array {rows cols} {
  set block [ord::get_db_block]
  set name "TopVia1_${rows}x${cols}"
  set via [$block findVia $name]
  if {$via ne "NULL"} {
    return $via
  }
  set tech [ord::get_db_tech]
  set dbu [$tech getDbUnitsPerMicron]
  set params [odb::dbViaParams]
  $params setBottomLayer [$tech findLayer Metal5]
  $params setCutLayer [$tech findLayer TopVia1]
  $params setTopLayer [$tech findLayer TopMetal1]
  $params setXCutSize [expr {round(0.42 * $dbu)}]
  $params setYCutSize [expr {round(0.42 * $dbu)}]
  $params setXCutSpacing [expr {round(0.42 * $dbu)}]
  $params setYCutSpacing [expr {round(0.42 * $dbu)}]
  $params setXBottomEnclosure [expr {round(0.10 * $dbu)}]
  $params setYBottomEnclosure [expr {round(0.10 * $dbu)}]
  $params setXTopEnclosure [expr {round(0.54 * $dbu)}]
  $params setYTopEnclosure [expr {round(0.54 * $dbu)}]
  $params setNumCutRows $rows
  $params setNumCutCols $cols
  set via [odb::dbVia_create $block $name]
  $via setViaParams $params
  return $via
}

set ::via_regions {}
proc via_array {swire x0 y0 x1 y1 pitch margin} {
  lappend ::via_regions [list $x0 $y0 $x1 $y1]
  set cols [expr {($x1 - $x0 - 2 * $margin) / $pitch + 1}]
  set rows [expr {($y1 - $y0 - 2 * $margin) / $pitch + 1}]
  if {$cols < 1 || $rows < 1 || $cols * $rows < 2} {
    return
  }
  set x [expr {($x0 + $x1) / 20 * 10}]
  set y [expr {($y0 + $y1) / 20 * 10}]
  odb::dbSBox_create $swire [cut_array $rows $cols] $x $y STRIPE
}

# pieces of [low, high] that the spans leave open
proc gaps {low high spans} {
  set open {}
  set reach $low
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span y0 y1
    if {$y0 > $reach} {
      lappend open [list $reach [expr {min($y0, $high)}]]
    }
    set reach [expr {max($reach, $y1)}]
    if {$reach >= $high} {
      break
    }
  }
  if {$reach < $high} {
    lappend open [list $reach $high]
  }
  return $open
}

# Near the partitions' pin edges the full-width stacks under the straps leave the router too few
# Metal2 and Metal4 tracks, so there, in the band and the strip and within 20 um of them, each
# stack below TopVia1 is taken down to a few cuts across, centred where it was.
set narrow_low [expr {round(($band_y0 - 20.0) * $dbu)}]
set narrow_high [expr {round(($band_y1 + 20.0) * $dbu)}]
set narrowed 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] || [$box getBlockVia] eq "NULL"} {
        continue
      }
      set via [$box getBlockVia]
      if {![regexp {^via[1-4]_} [$via getName]] || [$box yMax] < $narrow_low || [$box yMin] > $narrow_high} {
        continue
      }
      set params [$via getViaParams]
      if {[$params getNumCutCols] <= $::narrow_columns} {
        continue
      }
      set name "[$via getName]_$::narrow_columns"
      set narrow [$block findVia $name]
      if {$narrow eq "NULL"} {
        $params setNumCutCols $::narrow_columns
        set narrow [odb::dbVia_create $block $name]
        $narrow setViaParams $params
      }
      lassign [$box getViaXY] x y
      set type [$box getWireShapeType]
      odb::dbSBox_destroy $box
      odb::dbSBox_create $swire $narrow $x $y $type
      incr narrowed
    }
  }
}
utl::info FLW 438 "$narrowed stacked vias narrowed to $::narrow_columns cuts across along the band and the strip"

# The grid generator trims the ring back to its last joint: the top side stops at the last strap
# before the notch, and a side that runs beside a partition, where nothing joins it, is taken out.
# Both come back: every side runs from corner to corner again, the top side up to the notch and
# the right side up to the notch's lower edge.
set notch_clear [expr {round(2.0 * $dbu)}]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set swire [lindex [$net getSWires] 0]
  set sides {}
  set bottom_rail {}
  set top_rail {}
  foreach box [concat {*}[lmap wire [$net getSWires] {$wire getWires}]] {
    if {[$box isVia] || [$box getWireShapeType] ne "RING"} {
      continue
    }
    set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[$box getTechLayer] eq $top_metal && ([$box xMax] <= round($core_x0 * $dbu) || [$box xMin] >= round($core_x1 * $dbu))} {
      dict lappend sides "[$box xMin] [$box xMax]" [list [$box yMin] [$box yMax]]
    } elseif {[$box getTechLayer] eq $metal5 && [$box yMax] <= round($core_y0 * $dbu)} {
      set bottom_rail $rect
    } elseif {[$box getTechLayer] eq $metal5 && [$box yMin] >= round($core_y1 * $dbu)} {
      if {$top_rail eq {} || [lindex $rect 2] > [lindex $top_rail 2]} {
        set top_rail $rect
      }
    }
  }
  if {$bottom_rail eq {} || $top_rail eq {} || [dict size $sides] != 2} {
    utl::error FLW 425 "$net_name ring: no bottom or top side, or not two upright sides"
  }
  lassign $top_rail tx0 ty0 tx1 ty1
  if {$tx1 < $notch_left - $notch_clear} {
    odb::dbSBox_create $swire $metal5 $tx1 $ty0 [expr {$notch_left - $notch_clear}] $ty1 RING
  }
  set restored 0
  dict for {column spans} $sides {
    lassign $column x0 x1
    set low [lindex $bottom_rail 1]
    set high [expr {$x0 < $notch_left ? [lindex $top_rail 3] : $notch_bottom}]
    foreach gap [gaps $low $high $spans] {
      lassign $gap y0 y1
      set left $x0
      set right $x1
      foreach outline $outlines {
        lassign $outline ox0 oy0 ox1 oy1
        if {$oy0 < $y1 && $oy1 > $y0} {
          if {$right > $ox0 - $setback && $left < $ox0} {
            set right [expr {$ox0 - $setback}]
          }
          if {$left < $ox1 + $setback && $right > $ox1} {
            set left [expr {$ox1 + $setback}]
          }
        }
      }
      odb::dbSBox_create $swire $top_metal $left $y0 $right $y1 RING
      incr restored [expr {$y1 - $y0}]
    }
  }
  utl::info FLW 426 [format "%s ring: %.0f um of upright sides restored, top side carried %.0f um on to the notch" \
    $net_name [expr {$restored / double($dbu)}] [expr {max(0, $notch_left - $notch_clear - $tx1) / double($dbu)}]]
}

# Metal5 straps of the top's own area, drawn here since the grid generator takes them for a layer
# that the rails must reach through. Each lies in the middle of a row, clear of the rails' stacked
# vias, and runs from the left ring side, or to the right one below the notch, wherever no
# partition, bank, bank channel, channel or notch is; TopVia1 arrays join it to every TopMetal1
# strap and ring side of its net that it crosses.
proc cut_pieces {x0 x1 cuts} {
  set pieces [list [list $x0 $x1]]
  foreach cut $cuts {
    lassign $cut c0 c1
    set next {}
    foreach piece $pieces {
      lassign $piece p0 p1
      if {$c1 <= $p0 || $c0 >= $p1} {
        lappend next $piece
        continue
      }
      if {$c0 > $p0} { lappend next [list $p0 $c0] }
      if {$c1 < $p1} { lappend next [list $c1 $p1] }
    }
    set pieces $next
  }
  return $pieces
}

set keepouts $::grid_block_boxes
foreach outline $outlines {
  lassign [lmap value $outline {expr {$value / double($dbu)}}] x0 y0 x1 y1
  lappend keepouts [list [expr {$x0 - $side_gap}] [expr {$y0 - 1.0}] [expr {$x1 + $side_gap}] [expr {$y1 + 1.0}]]
}
dict for {key spot} $bank_place {
  lassign $spot x y
  lappend keepouts [list [expr {$x - $halo}] [expr {$y - $halo}] [expr {$x + $bank_w + $halo}] [expr {$y + $bank_h + $halo}]]
}
dict for {index box} $bank_channels {
  lappend keepouts $box
}
lappend keepouts [list [expr {$notch_x - 2.0}] [expr {$notch_y - 2.0}] $die_w $die_h]
set keepouts [lmap box $keepouts {lmap value $box {expr {round($value * $dbu)}}}]

# other Metal5 already there: ring, bank grids, via pads, pins
set clearance [expr {round(1.0 * $dbu)}]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $metal5} {
        lappend keepouts [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
          [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
      }
    }
  }
}
foreach term [$block getBTerms] {
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box getTechLayer] eq $metal5} {
        lappend keepouts [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
          [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
      }
    }
  }
}

set ring_sides {}
set straps {VDD {} VSS {}}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $top_metal && [$box getDY] > [$box getDX]} {
        set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        dict lappend straps $net_name $rect
        if {[$box getWireShapeType] eq "RING"} {
          dict lappend ring_sides $net_name $rect
        }
      }
    }
  }
}

set strap_height [expr {round($::metal5_width * $dbu)}]
set row [expr {round($row_h * $dbu)}]
set core_left [expr {round($core_x0 * $dbu)}]
set core_right [expr {round($core_x1 * $dbu)}]
set metal5_length 0
set metal5_vias 0
for {set index 0} {[expr {round($core_y0 * $dbu) + ($index + 1) * $row}] <= round($core_y1 * $dbu)} {incr index} {
  set phase [expr {$index % $::metal5_rows}]
  if {$phase == 0} {
    set net_name VSS
  } elseif {$phase == $::metal5_rows / 2} {
    set net_name VDD
  } else {
    continue
  }
  set y0 [expr {round($core_y0 * $dbu) + $index * $row + ($row - $strap_height) / 2}]
  set y1 [expr {$y0 + $strap_height}]
  set cuts {}
  foreach box $keepouts {
    lassign $box kx0 ky0 kx1 ky1
    if {$ky0 < $y1 && $ky1 > $y0} {
      lappend cuts [list $kx0 $kx1]
    }
  }
  set swire [odb::dbSWire_create [$block findNet $net_name] ROUTED]
  foreach piece [cut_pieces $core_left $core_right $cuts] {
    lassign $piece x0 x1
    if {$x1 - $x0 < round(20.0 * $dbu)} {
      continue
    }

    # on to the ring side of this net where the piece starts or ends at the core's edge
    foreach side [dict get $ring_sides $net_name] {
      lassign $side sx0 sy0 sx1 sy1
      if {$sy0 > $y0 || $sy1 < $y1} {
        continue
      }
      if {$x0 == $core_left && $sx1 <= $core_left} {
        set x0 [expr {min($x0, $sx0)}]
      }
      if {$x1 == $core_right && $sx0 >= $core_right} {
        set x1 [expr {max($x1, $sx1)}]
      }
    }
    odb::dbSBox_create $swire $metal5 $x0 $y0 $x1 $y1 STRIPE
    incr metal5_length [expr {$x1 - $x0}]

    foreach strap [dict get $straps $net_name] {
      lassign $strap sx0 sy0 sx1 sy1
      if {$sx0 >= $x0 && $sx1 <= $x1 && $sy0 <= $y0 && $sy1 >= $y1} {
        set cols [expr {($sx1 - $sx0 - round(1.08 * $dbu) - round(0.42 * $dbu)) / $cut_pitch + 1}]
        set rows [expr {($y1 - $y0 - round(0.2 * $dbu) - round(0.42 * $dbu)) / $cut_pitch + 1}]
        if {$rows < 1 || $cols < 1 || $rows * $cols < 2} {
          continue
        }
        lappend ::via_regions [list $sx0 $y0 $sx1 $y1]
        odb::dbSBox_create $swire [cut_array $rows $cols] [expr {($sx0 + $sx1) / 20 * 10}] [expr {($y0 + $y1) / 20 * 10}] STRIPE
        incr metal5_vias
      }
    }
  }
}
utl::info FLW 422 [format "Metal5 straps of the top's own area: %.0f um, joined by %d via arrays" \
  [expr {$metal5_length / double($dbu)}] $metal5_vias]

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set other [$block findNet [expr {$net_name eq "VDD" ? "VSS" : "VDD"}]]

  # TopMetal1 pieces of this net by centre, the ring's Metal5 rails of this net, and TopMetal1 of
  # the other net
  set pieces {}
  set rail_spans [dict create]
  set blocked {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      if {[$box getTechLayer] eq $top_metal && [$box getDY] > [$box getDX]} {
        lappend pieces [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
      } elseif {[$box getTechLayer] eq $metal5 && [$box getWireShapeType] eq "RING" && [$box getDX] > [$box getDY]} {
        dict lappend rail_spans "[$box yMin] [$box yMax]" [list [$box xMin] [$box xMax]]
      }
    }
  }
  foreach swire [$other getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $top_metal} {
        lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }

  # a ring side may come in pieces that meet end to end
  set rails {}
  dict for {span pieces_x} $rail_spans {
    lassign $span y0 y1
    lappend rails [list [tcl::mathfunc::min {*}[lmap piece $pieces_x {lindex $piece 0}]] $y0 \
      [tcl::mathfunc::max {*}[lmap piece $pieces_x {lindex $piece 1}]] $y1]
  }

  # partition strap pins in die coordinates, gathered on the top's strap tracks
  set columns [dict create]
  foreach inst $partitions {
    set transform [$inst getTransform]
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne $net} {
        continue
      }
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach geometry [$mpin getGeometry] {
          if {[$geometry getTechLayer] ne $top_metal} {
            continue
          }
          set rect [$geometry getBox]
          $transform apply $rect
          set centre [expr {([$rect xMin] + [$rect xMax]) / 2}]
          set track $centre
          foreach piece $pieces {
            if {abs([lindex $piece 0] - $centre) <= $tolerance} {
              set track [lindex $piece 0]
              break
            }
          }
          dict lappend columns $track [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
      }
    }
  }
  if {[dict size $columns] == 0} {
    utl::error FLW 415 "no $net_name strap pins on the partitions"
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set filled 0
  dict for {track pins} $columns {
    set x0 [expr {$track - $half}]
    set x1 [expr {$track + $half}]

    # the ring rails of this net below and above the track; under the notch the track ends below it
    set below {}
    set above {}
    foreach rail $rails {
      lassign $rail rx0 ry0 rx1 ry1
      if {$rx0 > $x0 || $rx1 < $x1} {
        continue
      }
      if {$ry1 <= round($core_y0 * $dbu) && ($below eq {} || $ry0 > [lindex $below 1])} {
        set below $rail
      }
      if {$ry0 >= round($core_y1 * $dbu) && ($above eq {} || $ry0 < [lindex $above 1])} {
        set above $rail
      }
    }
    set under_notch [expr {$x1 + $spacing > $notch_left}]
    if {$below eq {} || (!$under_notch && $above eq {})} {
      utl::error FLW 416 [format "no %s ring rail at both ends of the strap track at x %.2f um" $net_name [expr {$track / double($dbu)}]]
    }
    set bottom [lindex $below 1]
    set top [expr {$under_notch ? $notch_bottom : [lindex $above 3]}]

    # Outside the partitions the track takes the top's strap width. A partition blocks TopMetal1
    # to the top, so over it the track is its strap pin alone, met at both ends by a piece of
    # the pin's own width from the setback.
    set spans {}
    foreach piece $pieces {
      if {[lindex $piece 0] == $track} {
        lappend spans [lrange $piece 1 2]
      }
    }
    foreach outline $outlines {
      lassign $outline ox0 oy0 ox1 oy1
      if {$ox0 < $x1 && $ox1 > $x0} {
        lappend spans [list [expr {$oy0 - $setback}] [expr {$oy1 + $setback}]]
      }
    }
    set new {}
    foreach gap [gaps $bottom $top $spans] {
      lappend new [list $x0 {*}[lindex $gap 0] $x1 [lindex $gap 1]]
    }
    foreach pin $pins {
      lassign $pin px0 py0 px1 py1
      foreach outline $outlines {
        lassign $outline ox0 oy0 ox1 oy1
        if {$px0 >= $ox0 && $px1 <= $ox1 && $py0 >= $oy0 && $py1 <= $oy1} {
          if {$oy0 - $setback > $bottom} {
            lappend new [list $px0 [expr {$oy0 - $setback}] $px1 $py0]
          }
          if {$oy1 + $setback < $top} {
            lappend new [list $px0 $py1 $px1 [expr {$oy1 + $setback}]]
          }
        }
      }
    }
    foreach box $new {
      lassign $box bx0 y0 bx1 y1
      if {$y1 <= $y0} {
        continue
      }
      foreach rect $blocked {
        lassign $rect ox0 oy0 ox1 oy1
        if {$ox0 < $bx1 + $spacing && $ox1 > $bx0 - $spacing && $oy0 < $y1 + $spacing && $oy1 > $y0 - $spacing} {
          utl::error FLW 417 [format "%s strap at x %.2f um would run into %s" $net_name [expr {$track / double($dbu)}] [$other getName]]
        }
      }
      odb::dbSBox_create $swire $top_metal $bx0 $y0 $bx1 $y1 STRIPE
      incr filled

      # vias onto a ring rail that the new piece reaches
      foreach rail [list $below $above] {
        if {$rail eq {}} {
          continue
        }
        lassign $rail rx0 ry0 rx1 ry1
        if {$y0 <= $ry0 && $y1 >= $ry1} {
          via_array $swire $bx0 $ry0 $bx1 $ry1 $cut_pitch $cut_margin
        }
      }
    }
  }
  utl::info FLW 413 "$net_name: $filled pieces added along [dict size $columns] partition strap tracks"
}

source [file join [file dirname [info script]] pdn_ring.tcl]
source [file join [file dirname [info script]] pdn_check.tcl]
