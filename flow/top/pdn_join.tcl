source [file join [file dirname [info script]] geometry.tcl]

# The grid stops at the partitions, whose own TopMetal1 straps are their supply pins. Every gap
# along a strap track, between the ring, the partitions' pins and the top's straps, is filled
# here, so each partition strap runs on to the ring at both ends.
set top_metal [[ord::get_db_tech] findLayer TopMetal1]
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

  set swire [odb::dbSWire_create $net ROUTED]
  set filled 0
  foreach column [lsort -unique $pin_columns] {
    lassign $column x0 x1
    set spans [lsort -integer -index 0 [dict get $columns $column]]
    set reach [lindex $spans 0 1]
    foreach span [lrange $spans 1 end] {
      lassign $span y0 y1
      if {$y0 > $reach} {
        odb::dbSBox_create $swire $top_metal $x0 $reach $x1 $y0 STRIPE
        incr filled
      }
      set reach [expr {max($reach, $y1)}]
    }
  }
  utl::info FLW 13 "$net_name: $filled gaps filled along [llength [lsort -unique $pin_columns]] partition strap tracks"
}

source [file join [file dirname [info script]] pdn_check.tcl]
