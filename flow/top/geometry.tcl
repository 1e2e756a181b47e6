global dbu partitions banks
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc um {value} {
  return [expr {round($value * $::dbu) / double($::dbu)}]
}

# masters by query
set partitions {}
set banks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "sccc_part"} {
    lappend partitions $inst
  } elseif {[string match RM_IHPSG13_2P_512x16* [$master getName]]} {
    lappend banks $inst
  }
}
if {[llength $partitions] != 4 || [llength $banks] != 8} {
  utl::error FLW 401 "expected 4 partitions and 8 banks, found [llength $partitions] and [llength $banks]"
}
set part_master [[lindex $partitions 0] getMaster]
set part_w [expr {[$part_master getWidth] / double($dbu)}]
set part_h [expr {[$part_master getHeight] / double($dbu)}]
set bank_master [[lindex $banks 0] getMaster]
set bank_w [expr {[$bank_master getWidth] / double($dbu)}]
set bank_h [expr {[$bank_master getHeight] / double($dbu)}]

# partition supply straps on TopMetal1, in the partition's own coordinates
set strap_x {VDD {} VSS {}}
foreach mterm [$part_master getMTerms] {
  set net [$mterm getName]
  if {![dict exists $strap_x $net]} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq "TopMetal1"} {
        dict lappend strap_x $net [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set strap_width [expr {([$box xMax] - [$box xMin]) / double($dbu)}]
      }
    }
  }
}
set vdd_x [lsort -real [dict get $strap_x VDD]]
set vss_x [lsort -real [dict get $strap_x VSS]]
if {[llength $vdd_x] < 2 || [llength $vss_x] < 1} {
  utl::error FLW 402 "sccc_part has no TopMetal1 supply straps to align the top grid with"
}
set strap_pitch [expr {[lindex $vdd_x 1] - [lindex $vdd_x 0]}]
set strap_offset [expr {fmod([lindex $vdd_x 0], $strap_pitch)}]
set strap_vss_offset [expr {fmod([lindex $vss_x 0], $strap_pitch)}]

# ring outside the core, rows and sites; the ring is wide because its long sides are thin Metal5
# and carry each tap's current sideways
set ring_width 30.0
set ring_spacing 2.0
set ring_offset 2.0
set site_w 0.48
set row_h 3.78
set ring_band [expr {$ring_offset + 2 * ($ring_width + $ring_spacing)}]
set margin_x [expr {ceil($ring_band / $site_w) * $site_w}]
set margin_y [expr {ceil($ring_band / $row_h) * $row_h}]

# channels between partitions and the gaps around the hub; the config gives their widths
set channel $::env(TOP_CHANNEL_12)
set gap_01 $::env(TOP_CHANNEL_01)
set gap_23 $::env(TOP_CHANNEL_23)
set gap_hub $::env(TOP_GAP_HUB)

# bank channels between facing pin edges in the column, and the notch edge kept for the llr pins below it
set bank_channel 80.0
set llr_edge 60.0

set die_w [um [expr {2 * $margin_x + ceil((3 * $part_w + $channel + $gap_23 + 2 * $site_w) / $site_w) * $site_w}]]
set core_x0 $margin_x
set core_y0 $margin_y

# height from the die once it exists, else from the starting utilization
set die_box [$block getDieArea]
if {[$die_box xMax] > [$die_box xMin]} {
  set die_w [expr {[$die_box xMax] / double($dbu)}]
  set die_h [expr {[$die_box yMax] / double($dbu)}]
} else {
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    }
  }
  set macro_area [expr {[llength $banks] * $bank_w * $bank_h}]
  set utilization $::env(TOP_UTILIZATION)
  set own_area [expr {($cell_area + $macro_area) / $utilization}]

  # own area = core - notch - partitions, linear in the die height
  set slope [expr {0.8 * $die_w - 1.5 * $margin_x}]
  set intercept [expr {-2 * $margin_y * ($die_w - 2 * $margin_x) + $margin_y * (0.4 * $die_w - $margin_x) - 4 * $part_w * $part_h}]
  set height_by_area [expr {($own_area - $intercept) / $slope}]

  # the left leg, the bank column beside the notch with room for the llr pins below it, and the
  # band under the notch set lower bounds
  set height_left [expr {2 * $margin_y + 2 * $part_h + $gap_01 + $bank_h + [lindex $::env(MACRO_PLACE_HALO) 1]}]
  set height_hub [expr {2 * ($margin_y + 5 * $bank_h + 2 * $bank_channel + $llr_edge)}]
  set height_band [expr {2 * ($margin_y + $part_h + $::env(TOP_MIN_BAND))}]
  set die_h [expr {max($height_by_area, $height_left, $height_hub, $height_band)}]
  set die_h [um [expr {2 * $margin_y + ceil(($die_h - 2 * $margin_y) / (2 * $row_h)) * 2 * $row_h}]]
  utl::info FLW 406 [format "cells %.0f um2, banks %.0f um2, own area %.0f um2 at %.2f" \
    $cell_area $macro_area $own_area $utilization]
  utl::info FLW 407 [format "die height %.1f um: area %.1f, left leg %.1f, hub %.1f, band %.1f" \
    $die_h $height_by_area $height_left $height_hub $height_band]
}
set core_x1 [um [expr {$die_w - $margin_x}]]
set core_y1 [um [expr {$die_h - $margin_y}]]
set notch_x [um [expr {$core_x0 + round((0.6 * $die_w - $core_x0) / $site_w) * $site_w}]]
set notch_y [um [expr {$core_y0 + round((0.5 * $die_h - $core_y0) / $row_h) * $row_h}]]

# partitions: two on each leg, pin corners toward the hub. A mirrored copy moves out to the next
# place where its far edge, and so its pins, lie on the routing tracks (0.48 um across, 0.42 um up).
proc on_track {near far pitch} {
  return [um [expr {ceil(($near + $far) / $pitch - 1e-6) * $pitch - $far}]]
}
set part_place [dict create \
  u_part1 [list $core_x0 $core_y0 R0] \
  u_part0 [list $core_x0 [on_track [expr {$core_y0 + $part_h + $gap_01}] $part_h 0.42] MX] \
  u_part2 [list [on_track [expr {$core_x0 + $part_w + $channel}] $part_w 0.48] $core_y0 MY] \
  u_part3 [list [on_track [expr {$core_x0 + 2 * $part_w + $channel + $gap_23}] $part_w 0.48] $core_y0 MY]]

# hub right of u_part0 and above the long leg, up to the notch
set hub_x0 [um [expr {$core_x0 + $part_w + $gap_hub}]]
set hub_y0 [um [expr {$core_y0 + $part_h + $gap_hub}]]
set hub_x1 $notch_x
set hub_y1 $core_y1

# banks on the hub's far edges: a row of four along the top edge, reaching over u_part0, and a column
# of four along the notch's vertical edge below it. Their pin edges face the hub's logic, which then
# meets the partitions' pin corners and the band without a bank in between.
set row_x0 [um [expr {$notch_x - 4 * $bank_w}]]
if {$row_x0 < $core_x0} {
  utl::error FLW 404 "the top edge holds [expr {$notch_x - $core_x0}] um left of the notch, the bank row needs [expr {4 * $bank_w}] um"
}
set row_y [um [expr {$core_y1 - $bank_h}]]
set part0_top [expr {[lindex [dict get $part_place u_part0] 1] + $part_h}]
if {$row_x0 < $core_x0 + $part_w && $part0_top + [lindex $::env(MACRO_PLACE_HALO) 1] > $row_y} {
  utl::error FLW 418 "the bank row at [expr {$row_y}] um reaches over u_part0, whose top is at $part0_top um"
}
set column_x [um [expr {$notch_x - $bank_w}]]
set column_bottom [um [expr {$row_y - 4 * $bank_h - 2 * $bank_channel}]]
if {$column_bottom - $notch_y < $llr_edge} {
  utl::error FLW 417 "bank column ends [expr {$column_bottom - $notch_y}] um above the notch, the llr pins need $llr_edge um"
}

# a bank's two arrays lie side by side in the row or back to back in the column. The row's right-hand
# array and the column's first face one channel, the column's two middle arrays another.
set bank_place [dict create \
  a1 [list $row_x0 $row_y R0] \
  b1 [list [um [expr {$row_x0 + $bank_w}]] $row_y R0] \
  a0 [list [um [expr {$row_x0 + 2 * $bank_w}]] $row_y R0] \
  b0 [list $column_x $row_y R0] \
  a3 [list $column_x [um [expr {$row_y - $bank_channel - $bank_h}]] MX] \
  b3 [list $column_x [um [expr {$row_y - $bank_channel - 2 * $bank_h}]] R0] \
  a2 [list $column_x [um [expr {$column_bottom + $bank_h}]] MX] \
  b2 [list $column_x $column_bottom R0]]

proc partition {name} {
  foreach inst $::partitions {
    if {[$inst getName] eq $name} {
      return $inst
    }
  }
  utl::error FLW 405 "no partition $name"
}

# a bank by array and index, e.g. b2, named u_bank_b2 or g_bank[2].u_bank.u_array_b
proc bank {key} {
  foreach inst $::banks {
    set name [$inst getName]
    if {[regexp {u_bank_([ab])([0-3])} $name -> array index]
        || [regexp {g_bank\\?\[([0-3])\\?\][./]u_bank[./]u_array_([ab])} $name -> index array]} {
      if {"$array$index" eq $key} {
        return $inst
      }
    }
  }
  utl::error FLW 405 "no bank $key"
}
