# pins are placed in the floorplan, ahead of the power grid, whose rails
# would break the groups' runs of free slots on the right edge
clear_io_pin_constraints

# every signal pin lies on the top or right edge, around the pin corner; the
# requests and the responses of each interface are a group each
set top_edge {llrw otr otw inr inw}
set right_edge {nii hd fc cfg}

proc ports_with_prefix {prefix direction} {
  set names {}
  foreach port [get_ports ${prefix}_*] {
    if {[get_property $port direction] eq $direction} { lappend names [get_name $port] }
  }
  lsort -dictionary $names
}

foreach prefix $top_edge {
  foreach direction {input output} {
    set names [ports_with_prefix $prefix $direction]
    if {[llength $names]} { set_io_pin_constraint -region top:* -group -order -pin_names $names }
  }
}
foreach prefix $right_edge {
  foreach direction {input output} {
    set names [ports_with_prefix $prefix $direction]
    if {[llength $names]} { set_io_pin_constraint -region right:* -group -order -pin_names $names }
  }
}

# clock, reset, scan and the tied part number sit at the corner itself
set corner_pins {}
foreach pattern {clk rst_n test_mode scan_en scan_in* scan_out* part_id*} {
  foreach port [get_ports $pattern] { lappend corner_pins [get_name $port] }
}
set_io_pin_constraint -region right:* -group -order -pin_names $corner_pins

place_pins -hor_layers $::env(PART_PIN_LAYER_H) -ver_layers $::env(PART_PIN_LAYER_V)
foreach bterm [[ord::get_db_block] getBTerms] {
  foreach pin [$bterm getBPins] { $pin setPlacementStatus FIRM }
}
