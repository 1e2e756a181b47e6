foreach lib $::env(IR_LIBS) {
  read_liberty $lib
}
read_db $::env(IR_DB)
read_sdc $::env(IR_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

source [file join [file dirname [info script]] geometry.tcl]

# Power at the figures sign-off counts: each partition at its own run's power, and the top's cells
# and banks at the top's measured power. The vectorless power of the placed top gives the spread
# over its instances and is scaled to that total. There is no clock tree yet, so a clock gate
# drives its whole gated net alone; that net's switching power belongs to the tree that will
# spread over the flip-flops and is left to the scaling.
set supply $::env(IR_SUPPLY)
set_power_activity -input -activity $::env(IR_ACTIVITY)
set corner [sta::cmd_scene]
set spread {}
set vectorless 0.0
foreach cell [get_cells *] {
  lassign [sta::instance_power $cell $corner] internal switching leakage total
  if {[get_property [get_property $cell liberty_cell] is_clock_gate]} {
    set total [expr {$internal + $leakage}]
  }
  if {$total > 0} {
    lappend spread [get_full_name $cell] $total
    set vectorless [expr {$vectorless + $total}]
  }
}
set scale [expr {$::env(IR_TOP_W) / $vectorless}]
set top_w 0.0
foreach {name power} $spread {
  set_pdnsim_inst_power -inst $name -power [expr {$scale * $power}]
  set top_w [expr {$top_w + $scale * $power}]
}
foreach inst $partitions {
  set_pdnsim_inst_power -inst [$inst getName] -power $::env(IR_PARTITION_W)
}
utl::info FLW 427 [format "power: top %.1f mW (vectorless %.1f mW scaled by %.2f), partitions %.1f mW each" \
  [expr {1000 * $top_w}] [expr {1000 * $vectorless}] $scale [expr {1000 * $::env(IR_PARTITION_W)}]]

# The grid is solved with the kit's sheet and cut resistances, as sign-off does. The wire
# estimate above set the layers' resistances to its own values, ten times the kit's on Metal1.
set tech [ord::get_db_tech]
set file [open $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef]
set layer {}
while {[gets $file line] >= 0} {
  set line [regsub {#.*} $line {}]
  if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
    set layer $name
  } elseif {$layer ne {} && [regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
    set layer {}
  } elseif {$layer ne {} && [regexp {^\s*RESISTANCE\s+(RPERSQ\s+)?([0-9.eE+-]+)} $line -> - value]} {
    [$tech findLayer $layer] setResistance $value
    set kit($layer) $value
  }
}
close $file
foreach name {Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5 TopVia1 TopMetal1} {
  if {![info exists kit($name)]} {
    utl::error FLW 428 "the technology LEF gives no resistance for $name"
  }
}

set top_metal [$tech findLayer TopMetal1]

# Where a tap may sit on each side of a net's ring: on a TopMetal1 piece of the net that holds a
# whole source square (its width, at most 30 um), off the net's straps that end on the side, so
# that sign-off, which takes a source as a square of the wire at its point, sees the same source.
proc tap_spans {net_name} {
  global block dbu core_x0 core_y0 core_x1 core_y1 top_metal
  set pieces {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $top_metal} {
        lappend pieces [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
      }
    }
  }
  set spans [dict create]
  foreach piece $pieces {
    lassign $piece x0 y0 x1 y1
    if {$y1 <= $core_y0 || $y0 >= $core_y1} {
      set side [expr {$y1 <= $core_y0 ? "bottom" : "top"}]
      set along [list $x0 $x1]
      set across [list $y0 $y1]
    } elseif {$x1 <= $core_x0 || $x0 >= $core_x1} {
      set side [expr {$x1 <= $core_x0 ? "left" : "right"}]
      set along [list $y0 $y1]
      set across [list $x0 $x1]
    } else {
      continue
    }
    set size [expr {min(30.0, [lindex $across 1] - [lindex $across 0])}]
    if {[lindex $along 1] - [lindex $along 0] < $size || $size < 20.0} {
      continue
    }

    # straps of the net that run into this piece from the core
    set cuts {}
    foreach other $pieces {
      lassign $other ox0 oy0 ox1 oy1
      if {$side in {bottom top}} {
        set crosses [expr {$oy1 - $oy0 > $y1 - $y0 && $ox1 - $ox0 < $x1 - $x0 && $ox0 < $x1 && $ox1 > $x0 && $oy0 < $y1 && $oy1 > $y0}]
        set cut [list $ox0 $ox1]
      } else {
        set crosses [expr {$ox1 - $ox0 > $x1 - $x0 && $oy1 - $oy0 < $y1 - $y0 && $oy0 < $y1 && $oy1 > $y0 && $ox0 < $x1 && $ox1 > $x0}]
        set cut [list $oy0 $oy1]
      }
      if {$crosses} {
        lappend cuts [list [expr {[lindex $cut 0] - 0.5}] [expr {[lindex $cut 1] + 0.5}]]
      }
    }
    set centre [expr {([lindex $across 0] + [lindex $across 1]) / 2}]
    set open [list [list [expr {[lindex $along 0] + $size / 2}] [expr {[lindex $along 1] - $size / 2}]]]
    foreach cut $cuts {
      set next {}
      foreach span $open {
        lassign $span a b
        if {[lindex $cut 1] <= $a || [lindex $cut 0] >= $b} {
          lappend next $span
          continue
        }
        if {[lindex $cut 0] > $a} { lappend next [list $a [lindex $cut 0]] }
        if {[lindex $cut 1] < $b} { lappend next [list [lindex $cut 1] $b] }
      }
      set open $next
    }
    foreach span $open {
      dict lappend spans $side [list {*}$span $centre $size]
    }
  }
  foreach side {bottom top left right} {
    if {![dict exists $spans $side]} {
      utl::error FLW 429 "$net_name ring has no TopMetal1 on its $side side that holds a tap"
    }
  }
  return $spans
}

# the nearest place a tap may sit to a place along a side: x, y and the source's size
proc tap_at {spans side place} {
  set best {}
  foreach span [dict get $spans $side] {
    lassign $span a b centre size
    set at [expr {min(max($place, $a), $b)}]
    if {$best eq {} || abs($at - $place) < abs([lindex $best 0] - $place)} {
      set best [list $at $centre $size]
    }
  }
  lassign $best at centre size
  if {$side in {bottom top}} {
    return [list [format %.2f $at] [format %.2f $centre] [format %.1f $size]]
  }
  return [list [format %.2f $centre] [format %.2f $at] [format %.1f $size]]
}

# worst drop of a net over all instance pins for a set of taps, each a 30 um source on the ring
proc worst_drop {net_name taps} {
  global supply
  set vsrc [file join $::env(IR_DIR) $net_name.vsrc]
  set voltages [file join $::env(IR_DIR) $net_name.voltage.csv]
  set file [open $vsrc w]
  foreach tap $taps {
    puts $file [format "%s, %s, %.1f, %.3f" {*}$tap [expr {$net_name eq "VDD" ? $supply : 0.0}]]
  }
  close $file
  analyze_power_grid -net $net_name -vsrc $vsrc -voltage_file $voltages
  set file [open $voltages]
  gets $file
  set worst 0.0
  set where {}
  while {[gets $file line] >= 0} {
    set fields [split $line ,]
    set drop [expr {$net_name eq "VDD" ? $supply - [lindex $fields end] : [lindex $fields end]}]
    if {$drop > $worst} {
      set worst $drop
      set where [list [lindex $fields 0] [lindex $fields 3] [lindex $fields 4]]
    }
  }
  close $file
  return [list $worst $where]
}

# Six taps per rail on the outer edges, starting below the logic column and each bottom-row
# partition, above each top-row partition and on the right side level with the strip, and one
# fixed where the band meets the left edge.
set band_tap [expr {($band_y0 + $band_y1) / 2}]
set start [list \
  [list bottom [expr {($logic_x0 + $logic_x1) / 2}]] \
  [list bottom [expr {[lindex [dict get $part_place u_part2] 0] + $part_w / 2}]] \
  [list bottom [expr {[lindex [dict get $part_place u_part3] 0] + $part_w / 2}]] \
  [list top [expr {[lindex [dict get $part_place u_part0] 0] + $part_w / 2}]] \
  [list top [expr {[lindex [dict get $part_place u_part1] 0] + $part_w / 2}]] \
  [list right [expr {($strip_y0 + $strip_y1) / 2}]]]

# both rails unless IR_NETS names some, so that two runs can share them
set nets {VDD VSS}
if {[info exists ::env(IR_NETS)]} {
  set nets $::env(IR_NETS)
}
foreach net_name $nets {
  set spans [tap_spans $net_name]
  set fixed [tap_at $spans left $band_tap]

  # candidates every 100 um along every outer side
  set candidates {}
  foreach side {bottom top left right} {
    set low [tcl::mathfunc::min {*}[lmap span [dict get $spans $side] {lindex $span 0}]]
    set high [tcl::mathfunc::max {*}[lmap span [dict get $spans $side] {lindex $span 1}]]
    for {set place $low} {$place <= $high} {set place [expr {$place + 100.0}]} {
      lappend candidates [list $side $place]
    }
  }

  # Each tap in turn moves to the candidate that lowers the worst drop most, then by 50 and 25 um
  # along its side; the band's tap stays.
  set taps $start
  set points [concat [lmap tap $taps {tap_at $spans {*}$tap}] [list $fixed]]
  lassign [worst_drop $net_name $points] first
  set worst $first
  for {set round 0} {$round < $::env(IR_TAP_ROUNDS)} {incr round} {
    for {set index 0} {$index < [llength $taps]} {incr index} {
      lassign [lindex $taps $index] side place
      set trials $candidates
      foreach step {-50 50 -25 25} {
        lappend trials [list $side [expr {$place + $step}]]
      }
      foreach trial $trials {
        set trial_taps [lreplace $taps $index $index $trial]
        set points [concat [lmap tap $trial_taps {tap_at $spans {*}$tap}] [list $fixed]]
        lassign [worst_drop $net_name $points] drop
        if {$drop < $worst - 1e-6} {
          set worst $drop
          set taps $trial_taps
        }
      }
    }
  }
  set points [concat [lmap tap $taps {tap_at $spans {*}$tap}] [list $fixed]]
  lassign [worst_drop $net_name $points] worst where
  utl::info FLW 420 "$net_name taps: $points"
  utl::info FLW 430 "sources.$net_name = \[[join [lmap point $points {format {["TopMetal1", %s, %s]} {*}[lrange $point 0 1]}] {, }]\]"
  utl::info FLW 421 [format "%s worst drop %.3f %% with the starting taps, %.3f %% with these, at %s" \
    $net_name [expr {100 * $first / $supply}] [expr {100 * $worst / $supply}] $where]
}
