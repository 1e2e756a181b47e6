source [file join [file dirname [info script]] geometry.tcl]

# partitions flush with the outer edges
dict for {name spot} $part_place {
  lassign $spot x y orient
  place_macro -macro_name [[partition $name] getName] -location [list $x $y] -orientation $orient -exact
}

# banks along the top edge and the notch
dict for {key spot} $bank_place {
  lassign $spot x y orient
  place_macro -macro_name [[bank $key] getName] -location [list $x $y] -orientation $orient -exact
}

foreach inst [concat $partitions $banks] {
  $inst setPlacementStatus FIRM
}
