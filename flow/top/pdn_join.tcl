source [file join [file dirname [info script]] geometry.tcl]

# The grid stops at the partitions, whose own TopMetal1 straps are their supply pins. Each such
# strap is carried on in TopMetal1 to the ring rail of its net below it and to the ring rail, or
# the rail pair under the notch, above it, with vias onto the Metal5 rails. A strap that shares its
# track with a top strap only has the gaps filled.
set tech [ord::get_db_tech]

# the strips beside the partitions' side edges were blocked only for the grid, see pdn.tcl
foreach obstruction $::side_strips {
  odb::dbObstruction_destroy $obstruction
}
set top_metal [$tech findLayer TopMetal1]
set metal5 [$tech findLayer Metal5]
set via [$tech findVia TopVia1EWNS]
set spacing [$top_metal getSpacing]
set cut_pitch [expr {round(0.84 * $dbu)}]
set cut_margin [expr {round(0.82 * $dbu)}]

proc fill_strap {swire layer x0 y0 x1 y1} {
  odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 STRIPE
}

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
proc via_array {swire via x0 y0 x1 y1 pitch margin} {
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

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set other [$block findNet [expr {$net_name eq "VDD" ? "VSS" : "VDD"}]]

  # top straps of this net by track, Metal5 rails of this net, TopMetal1 shapes of the other net
  set columns [dict create]
  set rails {}
  set blocked {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      if {[$box getTechLayer] eq $top_metal} {
        dict lappend columns "[$box xMin] [$box xMax]" [list [$box yMin] [$box yMax]]
      } elseif {[$box getTechLayer] eq $metal5 && [$box getDX] > 10 * [$box getDY]
                && [$box getDY] >= round($ring_width * $dbu)} {
        lappend rails [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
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

  # partition straps, in top coordinates
  set pin_spans [dict create]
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
          dict lappend columns "[$rect xMin] [$rect xMax]" [list [$rect yMin] [$rect yMax]]
          dict lappend pin_spans "[$rect xMin] [$rect xMax]" [list [$rect yMin] [$rect yMax]]
        }
      }
    }
  }

  set swire [odb::dbSWire_create $net ROUTED]
  set filled 0
  dict for {column pins} $pin_spans {
    lassign $column x0 x1
    set pin_low [tcl::mathfunc::min {*}[lmap span $pins {lindex $span 0}]]
    set pin_high [tcl::mathfunc::max {*}[lmap span $pins {lindex $span 1}]]

    # the nearest rail of the net below and above the partitions on this track; a track under the
    # notch ends on the rail pair there, which is drawn on to it where the grid trimmed it short, and
    # any other track passes over that pair to the ring
    set under_notch [expr {$x1 + $spacing > round($notch_x * $dbu)}]
    set notch_low [expr {round(($notch_y - $ring_band) * $dbu)}]
    set below {}
    set above {}
    foreach rail $rails {
      lassign $rail rx0 ry0 rx1 ry1
      set crossing [expr {$rx0 < $x1 && $rx1 > $x0}]
      set short [expr {$rx1 <= $x0 && $x0 - $rx1 < round(100 * $dbu)}]
      set notch_rail [expr {$ry0 >= $notch_low && $ry1 <= round($notch_y * $dbu)}]
      if {$crossing && $ry1 <= $pin_low && ($below eq {} || $ry0 > [lindex $below 1])} {
        set below $rail
      }
      if {($under_notch ? $notch_rail : ($crossing || $short) && !$notch_rail) && $ry0 >= $pin_high
          && ($above eq {} || $ry0 < [lindex $above 1] || [lindex $above 0] >= $x1 && $rx0 < [lindex $above 0])} {
        set above $rail
      }
    }
    if {$below eq {} || $above eq {}} {
      utl::error FLW 415 [format "no %s rail above and below the strap at x %.2f um" $net_name [expr {$x0 / double($dbu)}]]
    }
    lassign $above rx0 ry0 rx1 ry1
    if {$rx0 >= $x1} {
      odb::dbSBox_create $swire $metal5 $x0 $ry0 $rx0 $ry1 STRIPE
      lappend rails [list $x0 $ry0 $rx0 $ry1]
    }

    # the ring's upper side stops short of the notch, so a strap beside the notch's corner gets
    # the rail drawn on to it
    if {$rx1 <= $x0} {
      odb::dbSBox_create $swire $metal5 $rx1 $ry0 $x1 $ry1 STRIPE
      lappend rails [list $rx1 $ry0 $x1 $ry1]
    }
    set bottom [lindex $below 1]
    set top [lindex $above 3]

    # pieces to add: from the lower rail, across the gaps, onto the upper rail
    set spans {}
    foreach span [dict get $columns $column] {
      if {[lindex $span 1] > $bottom && [lindex $span 0] < $top} {
        lappend spans $span
      }
    }
    set spans [lsort -integer -index 0 $spans]
    set pieces {}
    set reach $bottom
    foreach span $spans {
      lassign $span y0 y1
      if {$y0 > $reach} {
        lappend pieces [list $reach $y0]
      }
      set reach [expr {max($reach, $y1)}]
    }
    if {$reach < $top} {
      lappend pieces [list $reach $top]
    }

    foreach piece $pieces {
      lassign $piece y0 y1
      foreach rect $blocked {
        lassign $rect bx0 by0 bx1 by1
        if {$bx0 < $x1 + $spacing && $bx1 > $x0 - $spacing && $by0 < $y1 && $by1 > $y0} {
          utl::error FLW 416 [format "%s strap at x %.2f um would run into %s" \
            $net_name [expr {$x0 / double($dbu)}] [$other getName]]
        }
      }
      fill_strap $swire $top_metal $x0 $y0 $x1 $y1
      incr filled
    }

    # vias onto both rails where the strap was not already a top strap; a rail may come in pieces
    foreach target [list $below $above] {
      set ry0 [lindex $target 1]
      set ry1 [lindex $target 3]
      set joined 0
      foreach span [dict get $columns $column] {
        if {[lindex $span 0] <= $ry0 && [lindex $span 1] >= $ry1} {
          set joined 1
        }
      }
      if {$joined} {
        continue
      }
      foreach rail $rails {
        lassign $rail rx0 by0 rx1 by1
        if {$by0 == $ry0 && $by1 == $ry1 && $rx0 < $x1 && $rx1 > $x0} {
          via_array $swire $via [expr {max($x0, $rx0)}] $ry0 [expr {min($x1, $rx1)}] $ry1 $cut_pitch $cut_margin
        }
      }
    }
  }
  utl::info FLW 413 "$net_name: $filled pieces added along [dict size $pin_spans] partition strap tracks"
}

source [file join [file dirname [info script]] pdn_ring.tcl]
source [file join [file dirname [info script]] pdn_check.tcl]
