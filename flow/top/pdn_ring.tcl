# The ring's long sides are Metal5, five times the sheet resistance of TopMetal1, and they carry
# each tap's current sideways to the strap ends. TopMetal1 runs over every wide Metal5 rail of its
# own net, joined by TopVia1 arrays, and breaks where a strap of the other net crosses, which the
# rail passes under in Metal5. Along a partition it keeps the setback of pdn_join.tcl.
set tech [ord::get_db_tech]
set top_metal [$tech findLayer TopMetal1]
set metal5 [$tech findLayer Metal5]
set via [$tech findVia TopVia1EWNS]
set clearance [expr {round(2.5 * $dbu)}]
set end_clearance [expr {round(1.8 * $dbu)}]
set via_step_x [expr {round(5.0 * $dbu)}]
set via_step_y [expr {round(2.5 * $dbu)}]
set via_margin [expr {round(1.0 * $dbu)}]
set cut_pitch [expr {round(0.84 * $dbu)}]
set notch_box [list [expr {round($notch_x * $dbu)}] [expr {round($notch_y * $dbu)}] \
  [expr {round($die_w * $dbu)}] [expr {round($die_h * $dbu)}]]

# pieces of [x0, x1] left after taking out the given intervals
proc subtract {x0 x1 cuts} {
  set pieces [list [list $x0 $x1]]
  foreach cut [lsort -integer -index 0 $cuts] {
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

# Each via site is an array of two by two cuts, and a site next to a via array that the grid
# already has is skipped.
set arrays {}
foreach net_name {VDD VSS} {
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] && [$box getBlockVia] ne "NULL" && [[[$box getBlockVia] getTopLayer] getName] eq "TopMetal1"} {
        lappend arrays [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
set arrays [concat $arrays $::via_regions]
proc free_site {x y arrays} {
  set reach [expr {round(2.0 * $::dbu)}]
  foreach box $arrays {
    lassign $box bx0 by0 bx1 by1
    if {$x + $reach > $bx0 && $x - $reach < $bx1 && $y + $reach > $by0 && $y - $reach < $by1} {
      return 0
    }
  }
  return 1
}

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set other [$block findNet [expr {$net_name eq "VDD" ? "VSS" : "VDD"}]]
  set swire [lindex [$net getSWires] 0]

  set rails {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $metal5 && [$box getDX] > 10 * [$box getDY]
          && [$box getDY] >= round($ring_width * $dbu)} {
        lappend rails [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set blocked [list $notch_box]
  foreach wire [$other getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $top_metal} {
        lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $top_metal} {
      lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }

  set length 0
  set pieces 0
  set rail_length 0
  foreach rail $rails {
    lassign $rail x0 y0 x1 y1
    incr rail_length [expr {$x1 - $x0}]
    set cuts {}
    foreach box $blocked {
      lassign $box bx0 by0 bx1 by1
      if {$by1 + $end_clearance > $y0 && $by0 - $end_clearance < $y1} {
        lappend cuts [list [expr {$bx0 - $clearance}] [expr {$bx1 + $clearance}]]
      }
    }
    set split {}
    foreach piece [subtract $x0 $x1 $cuts] {
      lassign $piece p0 p1
      set bounds [list $p0 $p1]
      foreach outline $outlines {
        foreach edge [list [expr {[lindex $outline 0] - $setback}] [expr {[lindex $outline 2] + $setback}]] {
          if {$edge > $p0 && $edge < $p1} {
            lappend bounds $edge
          }
        }
      }
      set bounds [lsort -integer -unique $bounds]
      for {set index 1} {$index < [llength $bounds]} {incr index} {
        lappend split [list [lindex $bounds [expr {$index - 1}]] [lindex $bounds $index]]
      }
    }
    foreach piece $split {
      lassign $piece p0 p1
      if {$p1 - $p0 < 4 * $via_step_x} continue
      set low $y0
      set high $y1
      foreach outline $outlines {
        lassign $outline ox0 oy0 ox1 oy1
        if {$ox0 - $setback < $p1 && $ox1 + $setback > $p0} {
          if {$oy0 >= $y1 && $oy0 - $y1 < $setback} {
            set high [expr {$oy0 - $setback}]
          }
          if {$oy1 <= $y0 && $y0 - $oy1 < $setback} {
            set low [expr {$oy1 + $setback}]
          }
        }
      }
      odb::dbSBox_create $swire $top_metal $p0 $low $p1 $high STRIPE
      for {set x [expr {$p0 + $via_margin + $via_step_x / 2}]} {$x + $cut_pitch < $p1 - $via_margin} {incr x $via_step_x} {
        for {set y [expr {$low + $via_margin + $via_step_y / 2}]} {$y + $cut_pitch < $high - $via_margin} {incr y $via_step_y} {
          if {![free_site $x $y $arrays]} continue
          odb::dbSBox_create $swire [cut_array 2 2] [expr {$x + $cut_pitch / 2}] [expr {$y + $cut_pitch / 2}] STRIPE
        }
      }
      incr length [expr {$p1 - $p0}]
      incr pieces
    }
  }
  utl::info FLW 414 [format "%s: TopMetal1 over its Metal5 rails in %d pieces, %.0f of %.0f um" $net_name $pieces \
    [expr {$length / double($dbu)}] [expr {$rail_length / double($dbu)}]]
}
