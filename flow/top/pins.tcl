source [file join [file dirname [info script]] geometry.tcl]

# llr stream, core clock and reset on the notch's vertical edge, centred between the notch's inner
# corner and u_part1; the pins take two tracks each
set metal3 [[ord::get_db_tech] findLayer Metal3]
set notch_pins {}
foreach term [$block getBTerms] {
  if {[string match llr_* [$term getName]]} {
    lappend notch_pins [$term getName]
  }
}
set notch_pins [concat [lsort -dictionary $notch_pins] clk rst_n]
set track 0.42
set pin_pitch [expr {2 * $track}]
set first [expr {round((($llr_y0 + $llr_y1) / 2 - [llength $notch_pins] * $pin_pitch / 2) / $track) * $track}]
if {$first < $llr_y0 || $first + [llength $notch_pins] * $pin_pitch > $llr_y1} {
  utl::error FLW 409 "[llength $notch_pins] pins on the notch edge reach past $llr_y1 um"
}
set half_width [expr {round(0.1 * $dbu)}]
# The pins stop short of the notch's blockage by more than the Metal3 spacing. They reach 10 um
# into the band, since the router counts no capacity in a routing cell that the notch mostly
# covers, and pins 1 um long left 14 llr nets without a track there.
set x1 [expr {round(($notch_x - 0.3) * $dbu)}]
set x0 [expr {$x1 - round(10.0 * $dbu)}]
foreach name $notch_pins {
  set term [$block findBTerm $name]
  if {$term eq "NULL"} {
    utl::error FLW 409 "no port $name"
  }
  set y [expr {round($first * $dbu)}]
  set pin [odb::dbBPin_create $term]
  odb::dbBox_create $pin $metal3 $x0 [expr {$y - $half_width}] $x1 [expr {$y + $half_width}]
  $pin setPlacementStatus FIRM
  set first [expr {$first + $pin_pitch}]
}

# decisions, ring and test ports on the bottom edge below the logic column
set bottom_pins {}
foreach term [$block getBTerms] {
  if {[regexp {^(dec_|ring_|scan_|test_mode)} [$term getName]]} {
    lappend bottom_pins [$term getName]
  }
}
set_io_pin_constraint -pin_names $bottom_pins -region bottom:$bottom_pins_x0-$bottom_pins_x1
place_pins -hor_layers Metal3 -ver_layers {Metal2 Metal4} -min_distance 1 -min_distance_in_tracks -corner_avoidance 0

# pins stay where they are in later steps
clear_io_pin_constraints
foreach term [$block getBTerms] {
  foreach pin [$term getBPins] {
    $pin setPlacementStatus FIRM
  }
}
