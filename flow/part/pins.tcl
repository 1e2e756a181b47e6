# pins are placed in the floorplan, ahead of the power grid, whose rails
# would break the groups' runs of free slots on the right edge
clear_io_pin_constraints

# Every signal pin lies on the top or right edge near the pin corner, one run per interface in order
# from the corner, so that the top reaches them at the channel crossing instead of along the whole
# 40 um channels. A pin takes two tracks, one for its wire and one for a neighbour's turn, and each
# run gets a tenth more for the placer plus a 2 um gap before the next interface.
set top_edge {otr otw inr inw llrw}
set right_edge {corner fc hd cfg nii}
set corner_patterns {clk rst_n test_mode scan_en scan_in* scan_out* part_id*}
set corner_clearance 4.0
set run_gap 2.0
set slot_share 1.1

set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die_w [expr {[$die xMax] / double($dbu)}]
set die_h [expr {[$die yMax] / double($dbu)}]
set pitch(top) [expr {2 * 0.48}]
set pitch(right) [expr {2 * 0.42}]

# hooks run inside a proc, so the corner patterns come in as an argument
proc interface_ports {interface direction corner_patterns} {
  if {$interface eq "corner"} {
    set patterns $corner_patterns
  } else {
    set patterns [list ${interface}_*]
  }
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      if {$direction eq "any" || [get_property $port direction] eq $direction} {
        lappend names [get_name $port]
      }
    }
  }
  lsort -dictionary $names
}

# runs from the corner: leftward along the top edge, downward along the right edge
foreach edge {top right} interfaces [list $top_edge $right_edge] {
  set end [expr {($edge eq "top" ? $die_w : $die_h) - $corner_clearance}]
  foreach interface $interfaces {
    set count [llength [interface_ports $interface any $corner_patterns]]
    set start [expr {$end - ceil($count * $pitch($edge) * $slot_share)}]
    set region [format "%s:%.2f-%.2f" $edge $start $end]
    if {$interface eq "corner"} {
      set_io_pin_constraint -region $region -group -order -pin_names [interface_ports corner any $corner_patterns]
    } else {
      foreach direction {input output} {
        set names [interface_ports $interface $direction $corner_patterns]
        if {[llength $names]} {
          set_io_pin_constraint -region $region -group -order -pin_names $names
        }
      }
    }
    utl::info FLW 430 [format "%s pins on the %s edge from %.1f to %.1f um" $interface $edge $start $end]
    set end [expr {$start - $run_gap}]
  }
}

place_pins -hor_layers $::env(PART_PIN_LAYER_H) -ver_layers $::env(PART_PIN_LAYER_V) \
  -min_distance 2 -min_distance_in_tracks
foreach bterm [[ord::get_db_block] getBTerms] {
  foreach pin [$bterm getBPins] { $pin setPlacementStatus FIRM }
}
