foreach lib $::env(IR_LIBS) {
  read_liberty $lib
}
read_db $::env(IR_DB)
read_sdc $::env(IR_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

source [file join [file dirname [info script]] geometry.tcl]

# Power of continuous decoding times 1.25. The top's cells and banks toggle at the scaled
# vectorless activity; each partition draws the scaled power of its own estimate.
set scale 1.25
set supply $::env(IR_SUPPLY)
set_power_activity -input -activity [expr {$scale * $::env(IR_ACTIVITY)}]
foreach inst $partitions {
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {$scale * $::env(IR_PARTITION_W)}]
}
report_power -digits 4

# six taps per rail on the ring: under each partition of the long leg, above u_part0 and the
# hub, and on the right edge level with the band under the notch
set top_metal [[ord::get_db_tech] findLayer TopMetal1]
set bottom_x [list \
  [expr {$core_x0 + $part_w / 2}] \
  [expr {[lindex [dict get $part_place u_part2] 0] + $part_w / 2}] \
  [expr {[lindex [dict get $part_place u_part3] 0] + $part_w / 2}]]
set top_x [list [expr {$core_x0 + $part_w / 2}] [expr {($hub_x0 + $hub_x1) / 2}]]
set right_y [expr {($core_y0 + $part_h + $notch_y) / 2}]

# worst drop of a net for a set of taps, from the voltage at every instance pin
proc worst_drop {net_name taps vsrc voltages supply} {
  set file [open $vsrc w]
  foreach tap $taps {
    puts $file [format "%.3f, %.3f, %.1f, %.3f" {*}$tap 10.0 [expr {$net_name eq "VDD" ? $supply : 0.0}]]
  }
  close $file
  analyze_power_grid -net $net_name -vsrc $vsrc -voltage_file $voltages
  set file [open $voltages]
  gets $file
  set worst 0.0
  while {[gets $file line] >= 0} {
    set volts [lindex [split $line ,] 5]
    set drop [expr {$net_name eq "VDD" ? $supply - $volts : $volts}]
    set worst [expr {max($worst, $drop)}]
  }
  close $file
  return $worst
}

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set rails {}
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set rect [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
      if {[$box getWireShapeType] eq "RING"} {
        lappend rails $rect
      } elseif {[$box getTechLayer] eq $top_metal} {
        lappend straps $rect
      }
    }
  }

  # rail centres of this net's ring: bottom, top and right sides
  foreach rect $rails {
    lassign $rect x0 y0 x1 y1
    if {$x1 - $x0 > $y1 - $y0} {
      if {$y0 < $die_h / 2} {
        set bottom_y [expr {($y0 + $y1) / 2}]
      } else {
        set top_y [expr {($y0 + $y1) / 2}]
      }
    } elseif {$x0 > $die_w / 2} {
      set right_x [expr {($x0 + $x1) / 2}]
    } else {
      set left_x [expr {($x0 + $x1) / 2}]
    }
  }

  # a tap lands where a strap of the net crosses its ring rail
  set taps {}
  foreach {targets rail_y} [list $bottom_x $bottom_y $top_x $top_y] {
    foreach target $targets {
      set best {}
      foreach rect $straps {
        lassign $rect x0 y0 x1 y1
        if {$y0 <= $rail_y && $y1 >= $rail_y} {
          set x [expr {($x0 + $x1) / 2}]
          if {$best eq {} || abs($x - $target) < abs($best - $target)} {
            set best $x
          }
        }
      }
      lappend taps [list $best $rail_y]
    }
  }
  lappend taps [list $right_x $right_y]


  # candidate tap points: every second strap crossing on the bottom and top rails, and every
  # 100 um up the left side and up the right side to the rails under the notch
  set candidates {}
  foreach rail_y [list $bottom_y $top_y] {
    set xs {}
    foreach rect $straps {
      lassign $rect x0 y0 x1 y1
      if {$y0 <= $rail_y && $y1 >= $rail_y} {
        lappend xs [expr {($x0 + $x1) / 2}]
      }
    }
    foreach {x skipped} [lsort -real -unique $xs] {
      lappend candidates [list $x $rail_y]
    }
  }
  for {set y [expr {$core_y0 + 50.0}]} {$y < $notch_y} {set y [expr {$y + 100.0}]} {
    lappend candidates [list $right_x $y]
  }
  for {set y [expr {$core_y0 + 50.0}]} {$y < $core_y1} {set y [expr {$y + 100.0}]} {
    lappend candidates [list $left_x $y]
  }

  # The chip grid's taps are placed for the load: starting from the points above, each tap in
  # turn moves to the candidate that lowers the worst drop most, for two rounds.
  set vsrc [file join $::env(IR_DIR) $net_name.vsrc]
  set voltages [file join $::env(IR_DIR) $net_name.voltage.csv]
  set worst [worst_drop $net_name $taps $vsrc $voltages $supply]
  set first $worst
  for {set round 0} {$round < $::env(IR_TAP_ROUNDS)} {incr round} {
    for {set index 0} {$index < [llength $taps]} {incr index} {
      set best_tap [lindex $taps $index]
      foreach candidate $candidates {
        if {$candidate in $taps} {
          continue
        }
        set trial [lreplace $taps $index $index $candidate]
        set drop [worst_drop $net_name $trial $vsrc $voltages $supply]
        if {$drop < $worst} {
          set worst $drop
          set best_tap $candidate
        }
      }
      lset taps $index $best_tap
    }
  }
  utl::info FLW 420 "$net_name taps: $taps"
  utl::info FLW 421 [format "%s worst drop %.2f %% with the starting taps, %.2f %% with these" \
    $net_name [expr {100 * $first / $supply}] [expr {100 * $worst / $supply}]]
  worst_drop $net_name $taps $vsrc $voltages $supply
}
