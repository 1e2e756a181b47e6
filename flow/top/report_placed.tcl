foreach lib $::env(REPORT_LIBS) {
  read_liberty $lib
}
read_db $::env(REPORT_DB)
read_sdc $::env(REPORT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

source [file join [file dirname [info script]] geometry.tcl]

# timing of the mode at the slow corner
puts "mode $::env(SDC_MODE)"
report_worst_slack -max -digits 3
report_tns -digits 2
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 3

# utilization over the top's own area: the core less the notch and the partitions
set cell_area 0.0
set bank_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {[$master getName] eq [$bank_master getName]} {
    set bank_area [expr {$bank_area + $area}]
  } elseif {![$master isBlock] && ![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set notch_area [expr {($core_x1 - $notch_x) * ($core_y1 - $notch_y)}]
set own_area [expr {$core_area - $notch_area - 4 * $part_w * $part_h}]
puts [format "die %.2f x %.2f um, notch from (%.2f, %.2f), own area %.0f um2" \
  $die_w $die_h $notch_x $notch_y $own_area]
puts [format "cells %.0f um2, banks %.0f um2, utilization %.1f %%" \
  $cell_area $bank_area [expr {100.0 * ($cell_area + $bank_area) / $own_area}]]

# channels between side-by-side partitions
foreach {left right} {u_part0 u_part1 u_part2 u_part3} {
  set gap [expr {([[[partition $right] getBBox] xMin] - [[[partition $left] getBBox] xMax]) / double($dbu)}]
  puts [format "channel %s to %s %.2f um" $left $right $gap]
}

# Nets across the track budget's cuts, from the placed pins: a net crosses a cut line when it has
# pins on both sides, and leaves a region when it has pins inside and outside.
set pins {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set points {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      lappend points [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
  }
  if {[llength $points] > 1} {
    lappend pins $points
  }
}

proc crossing_x {x} {
  set count 0
  foreach points $::pins {
    set xs [lmap point $points {lindex $point 0}]
    if {[tcl::mathfunc::min {*}$xs] < $x && [tcl::mathfunc::max {*}$xs] > $x} {
      incr count
    }
  }
  return $count
}

proc leaving {x0 y0 x1 y1} {
  set count 0
  foreach points $::pins {
    set inside 0
    set outside 0
    foreach point $points {
      lassign $point x y
      if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
        incr inside
      } else {
        incr outside
      }
    }
    if {$inside && $outside} {
      incr count
    }
  }
  return $count
}

puts [format "cut strip at the notch's left edge: %d nets, %.1f um" [crossing_x $notch_x] [expr {$strip_y1 - $strip_y0}]]
puts [format "cut band at u_part2's left edge: %d nets, %.1f um" [crossing_x $hub_x1] [expr {$band_y1 - $band_y0}]]
puts [format "cut hub block's edge: %d nets, %.1f um" [leaving $hub_x0 $hub_y0 $hub_x1 $hub_y1] [expr {$hub_x1 - $hub_x0}]]
dict for {index box} $bank_channels {
  lassign $box x0 y0 x1 y1
  puts [format "cut bank pair %d: %d nets leave its banks and channel" $index \
    [leaving $x0 [expr {$y0 - $bank_h}] $x1 [expr {$y1 + $bank_h}]]]
}
foreach inst $partitions {
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      incr count
    }
  }
  puts "cut pin edge of [$inst getName]: $count nets"
}
