# decap in every gap of the rows that the narrowest decap cell fits, widest cells first; what is
# left is narrower than that cell and goes to plain filler
proc decap_fill {block prefix} {
  set db [ord::get_db]
  set masters {}
  foreach name {sg13g2_decap_8 sg13g2_decap_4} {
    set master [$db findMaster $name]
    if {$master eq "NULL"} { utl::error FLW 480 "no master $name" }
    lappend masters $master
  }

  # occupied spans of each row, by the row's lower edge
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set spans [dict create]
  set tall {}
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    if {[$box dy] > $row_height} {
      lappend tall $box
    } else {
      dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
    }
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} { lappend tall [$blockage getBBox] }
  }

  set count 0
  set area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y0 [$box yMin]
    set y1 [$box yMax]
    set site [$row getSpacing]
    set taken [expr {[dict exists $spans $y0] ? [dict get $spans $y0] : {}}]
    foreach other $tall {
      if {[$other yMin] < $y1 && [$other yMax] > $y0} {
        lappend taken [list [$other xMin] [$other xMax]]
      }
    }
    set taken [lsort -integer -index 0 $taken]
    set x [$box xMin]
    lappend taken [list [$box xMax] [$box xMax]]
    foreach span $taken {
      lassign $span sx0 sx1
      set gap_end [expr {min($sx0, [$box xMax])}]
      while {$x < $gap_end} {
        set placed 0
        foreach master $masters {
          if {$x + [$master getWidth] <= $gap_end} {
            set inst [odb::dbInst_create $block $master "${prefix}_$count"]
            $inst setOrient [$row getOrient]
            $inst setLocation $x $y0
            $inst setPlacementStatus PLACED
            set x [expr {$x + [$master getWidth]}]
            set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
            incr count
            set placed 1
            break
          }
        }
        if {!$placed} break
      }
      set x [expr {max($x, $sx1)}]
      # back onto the site grid
      set offset [expr {($x - [$box xMin]) % $site}]
      if {$offset} { set x [expr {$x + $site - $offset}] }
    }
  }
  set dbu [$block getDbUnitsPerMicron]
  utl::info FLW 481 [format "%d decap cells, %.0f um2" $count [expr {$area / $dbu / $dbu}]]
  return $count
}
