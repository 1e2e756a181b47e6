source [file join [file dirname [info script]] geometry.tcl]

# partitions on the outer edges, pin edges on the band and the strip
dict for {name spot} $part_place {
  lassign $spot x y orient
  place_macro -macro_name [[partition $name] getName] -location [list $x $y] -orientation $orient -exact
}

# banks in facing pairs in the hub block
dict for {key spot} $bank_place {
  lassign $spot x y orient
  place_macro -macro_name [[bank $key] getName] -location [list $x $y] -orientation $orient -exact
}

foreach inst [concat $partitions $banks] {
  $inst setPlacementStatus FIRM
}
