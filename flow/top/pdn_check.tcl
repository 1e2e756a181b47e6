source [file join [file dirname [info script]] geometry.tcl]

proc box_overlaps {box x0 y0 x1 y1} {
  expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}
}

# nothing of the grid or the pins in the notch, and nothing on TopMetal2
set tech [ord::get_db_tech]
set top_metal2 [$tech findLayer TopMetal2]
set notch_box [list [expr {round($notch_x * $dbu)}] [expr {round($notch_y * $dbu)}] \
  [expr {round($die_w * $dbu)}] [expr {round($die_h * $dbu)}]]
set intruders 0
set second 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[box_overlaps $box {*}$notch_box]} {
        incr intruders
      }
      if {![$box isVia] && [$box getTechLayer] eq $top_metal2} {
        incr second
      }
    }
  }
}
foreach term [$block getBTerms] {
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      if {[box_overlaps $box {*}$notch_box]} {
        incr intruders
      }
    }
  }
}
if {$intruders > 0} {
  utl::error FLW 437 "$intruders grid or pin shapes lie in the notch"
}
if {$second > 0} {
  utl::error FLW 423 "$second grid shapes on TopMetal2, which the chip grid keeps"
}

# Every partition strap pin, with the top's TopMetal1 of its net that covers its width, runs
# unbroken from the ring below the core to the ring above it, or under the notch to the notch's
# lower edge.
set top_metal [$tech findLayer TopMetal1]
set bottom [expr {round($core_y0 * $dbu)}]
set reach_top [expr {round($core_y1 * $dbu)}]
set reach_notch [expr {round(($notch_y - 2.0) * $dbu)}]
set misses 0
set checked 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set shapes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $top_metal} {
        lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set pins {}
  foreach inst $partitions {
    set transform [$inst getTransform]
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne $net} {
        continue
      }
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach geometry [$mpin getGeometry] {
          if {[$geometry getTechLayer] eq $top_metal} {
            set rect [$geometry getBox]
            $transform apply $rect
            lappend pins [list [$inst getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
          }
        }
      }
    }
  }

  # a pin of a copy set 0.02 um off the top's grid still continues the track
  set slack [expr {round(0.05 * $dbu)}]
  foreach pin $pins {
    lassign $pin name px0 py0 px1 py1
    set spans {}
    foreach shape [concat $shapes [lmap other $pins {lrange $other 1 4}]] {
      lassign $shape sx0 sy0 sx1 sy1
      if {$sx0 <= $px0 + $slack && $sx1 >= $px1 - $slack} {
        lappend spans [list $sy0 $sy1]
      }
    }
    set spans [lsort -integer -index 0 $spans]
    set low [lindex $spans 0 0]
    set reach [lindex $spans 0 1]
    foreach span $spans {
      if {[lindex $span 0] > $reach} {
        break
      }
      set reach [expr {max($reach, [lindex $span 1])}]
    }
    set top [expr {$px1 + [$top_metal getSpacing] > [lindex $notch_box 0] ? $reach_notch : $reach_top}]
    incr checked
    if {$low > $bottom || $reach < $top} {
      incr misses
      utl::warn FLW 424 [format "%s strap of %s at x %.2f um is covered from %.2f to %.2f um only" $net_name \
        $name [expr {($px0 + $px1) / 2.0 / $dbu}] [expr {$low / double($dbu)}] [expr {$reach / double($dbu)}]]
    }
  }
}
if {$misses > 0} {
  utl::error FLW 411 "$misses of $checked partition strap pins have no TopMetal1 strap of their net from ring to ring"
}
utl::info FLW 412 "grid clear of the notch and of TopMetal2, all $checked partition strap pins run on to the ring"
