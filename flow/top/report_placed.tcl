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

# channels between partitions, and between partitions and the hub
set boxes {}
foreach inst [concat $partitions $banks] {
  set box [$inst getBBox]
  lappend boxes [list [$inst getName] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
foreach inst $partitions {
  set name [$inst getName]
  set box [$inst getBBox]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  foreach other [concat $partitions $banks] {
    if {$other eq $inst} {
      continue
    }
    set obox [$other getBBox]
    set overlap_y [expr {min($y1, [$obox yMax]) - max($y0, [$obox yMin])}]
    set overlap_x [expr {min($x1, [$obox xMax]) - max($x0, [$obox xMin])}]
    if {$overlap_y > 0 && [$obox xMin] >= $x1} {
      set gap [expr {([$obox xMin] - $x1) / double($dbu)}]
    } elseif {$overlap_x > 0 && [$obox yMin] >= $y1} {
      set gap [expr {([$obox yMin] - $y1) / double($dbu)}]
    } else {
      continue
    }
    if {$gap <= 2 * $channel} {
      puts [format "channel %s to %s %.2f um" $name [$other getName] $gap]
    }
  }
}
