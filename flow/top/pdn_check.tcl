source [file join [file dirname [info script]] geometry.tcl]

proc box_overlaps {box x0 y0 x1 y1} {
  expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}
}

# nothing of the grid in the notch
set notch_box [list [expr {round($notch_x * $dbu)}] [expr {round($notch_y * $dbu)}] \
  [expr {round($die_w * $dbu)}] [expr {round($die_h * $dbu)}]]
set intruders 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[box_overlaps $box {*}$notch_box]} {
        incr intruders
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
  utl::error FLW 410 "$intruders grid or pin shapes lie in the notch"
}

# every strap track of a partition runs unbroken from ring to ring, or to the rails under the notch
set top_metal [[ord::get_db_tech] findLayer TopMetal1]
set bottom [expr {round($core_y0 * $dbu)}]
set misses 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set columns [dict create]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $top_metal} {
        dict lappend columns "[$box xMin] [$box xMax]" [list [$box yMin] [$box yMax]]
      }
    }
  }
  set pin_columns {}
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
          lappend pin_columns "[$rect xMin] [$rect xMax]"
        }
      }
    }
  }
  foreach column [lsort -unique $pin_columns] {
    set spans [lsort -integer -index 0 [dict get $columns $column]]
    set low [lindex $spans 0 0]
    set reach [lindex $spans 0 1]
    foreach span $spans {
      if {[lindex $span 0] > $reach} {
        break
      }
      set reach [expr {max($reach, [lindex $span 1])}]
    }
    # a track within spacing of the notch ends on the rails under it
    if {[lindex $column 1] + [$top_metal getSpacing] > round($notch_x * $dbu)} {
      set top [expr {round(($notch_y - $ring_band) * $dbu)}]
    } else {
      set top [expr {round($core_y1 * $dbu)}]
    }
    if {$low >= $bottom || $reach < $top} {
      incr misses
      utl::warn FLW 414 [format "%s strap at x %.2f um runs from %.2f to %.2f um only" $net_name \
        [expr {[lindex $column 0] / double($dbu)}] [expr {$low / double($dbu)}] [expr {$reach / double($dbu)}]]
    }
  }
}
if {$misses > 0} {
  utl::error FLW 411 "$misses partition TopMetal1 strap tracks do not run on to the ring"
}
utl::info FLW 412 "grid clear of the notch, every partition strap runs on to the ring"
