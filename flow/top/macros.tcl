source [file join [file dirname [info script]] geometry.tcl]

# partitions flush with the outer edges
dict for {name spot} $part_place {
  lassign $spot x y orient
  place_macro -macro_name [[partition $name] getName] -location [list $x $y] -orientation $orient -exact
}

# banks in four strips of two, pin edges facing a logic channel
foreach row $strip_banks y $strip_y orient $strip_orient {
  set x $strip_x
  foreach key $row {
    place_macro -macro_name [[bank $key] getName] -location [list $x $y] -orientation $orient -exact
    set x [expr {$x + $bank_w}]
  }
}

foreach inst [concat $partitions $banks] {
  $inst setPlacementStatus FIRM
}
