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
set core_x0 $margin_x
set core_y0 $margin_y

# channel between side-by-side partitions, banks' halo, the lane between the two bank columns,
# and the rows kept off a partition's side edge
set channel $::env(TOP_CHANNEL)
set halo $::env(TOP_BANK_HALO)
set lane $::env(TOP_BANK_LANE)
set side_gap 10.0

# Side-by-side copies stand whole strap pitches apart, so that every copy's straps and pins share
# the top's grid and tracks; the channel is what the partition's width leaves of that step.
set copy_step [expr {round(($part_w + $channel) / $strap_pitch) * $strap_pitch}]
if {$copy_step - $part_w > $channel + 1e-6} {
  utl::error FLW 410 [format "partition %.2f um wide leaves a %.2f um channel in %d strap pitches" \
    $part_w [expr {$copy_step - $part_w}] [expr {round($copy_step / $strap_pitch)}]]
}
set channel [um [expr {$copy_step - $part_w}]]

# The vertical leg is two partitions and their channel wide. The hub block beside the bottom row
# takes whole strap pitches, so that the bottom row's straps share the top row's tracks.
set leg_w [expr {$part_w + $copy_step}]
set share $::env(TOP_LEG_SHARE)
set hub_w [expr {round($leg_w * (1 - $share) / $share / $strap_pitch) * $strap_pitch}]
set core_x1 [um [expr {$core_x0 + ceil(($hub_w + $leg_w) / $site_w - 1e-6) * $site_w}]]
set die_w [um [expr {$core_x1 + $margin_x}]]
set notch_x [um [expr {$core_x0 + $leg_w}]]

# height from the die once it exists, else from the starting utilization
set die_box [$block getDieArea]
if {[$die_box xMax] > [$die_box xMin]} {
  set die_w [expr {[$die_box xMax] / double($dbu)}]
  set die_h [expr {[$die_box yMax] / double($dbu)}]
} else {
  # The own area is sized for the netlist as the floorplan and placement leave it: every flop
  # swapped for its scan twin, one tie cell for each tied pin, and the spare clusters' share.
  source $::env(SCAN_MAP_TCL)
  set db [ord::get_db]
  proc master_area {master} {
    expr {[$master getWidth] * double([$master getHeight]) / $::dbu / $::dbu}
  }
  set cell_area 0.0
  set scan_area 0.0
  set tie_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set name [$master getName]
    set cell_area [expr {$cell_area + [master_area $master]}]
    if {[dict exists $scan_map $name]} {
      set twin [master_area [$db findMaster [dict get $scan_map $name]]]
      set scan_area [expr {$scan_area + $twin - [master_area $master]}]
    }
    if {$name in {sg13g2_tielo sg13g2_tiehi}} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          set loads [expr {[llength [[$iterm getNet] getITerms]] - 1}]
          set tie_area [expr {$tie_area + ($loads - 1) * [master_area $master]}]
        }
      }
    }
  }
  set share $::env(SPARE_SHARE)
  set spare_area [expr {$share / (1 - $share) * ($cell_area + $scan_area + $tie_area)}]
  utl::info FLW 409 [format "netlist cells %.0f um2, scan %.0f um2, ties %.0f um2, spares %.0f um2" \
    $cell_area $scan_area $tie_area $spare_area]
  set cell_area [expr {$cell_area + $scan_area + $tie_area + $spare_area}]
  set macro_area [expr {[llength $banks] * $bank_w * $bank_h}]
  set utilization $::env(TOP_UTILIZATION)
  set own_area [expr {($cell_area + $macro_area) / $utilization}]

  # own area = core - notch - partitions; the notch takes the upper half of the die beside the leg
  set core_w [expr {$core_x1 - $core_x0}]
  set notch_w [expr {$core_x1 - $notch_x}]
  set height_by_area [expr {($own_area + 4 * $part_w * $part_h) / ($core_w - $notch_w / 2)}]

  # the strip under the notch and the band between the rows set lower bounds
  set height_strip [expr {2 * ($part_h + $::env(TOP_MIN_STRIP))}]
  set height_band [expr {2 * $part_h + $::env(TOP_MIN_BAND)}]
  set core_h [expr {max($height_by_area, $height_strip, $height_band)}]

  # The die's area goal caps the height, whole rows below it. Where it binds, the own area is a
  # little short of the utilization's and the targets report the figure it gives.
  set rows_by_goal [expr {floor(($::env(TOP_DIE_AREA_MAX) / $die_w - 2 * $margin_y) / $row_h + 1e-9)}]
  set rows [expr {min(ceil($core_h / $row_h - 1e-9), $rows_by_goal)}]
  set die_h [um [expr {2 * $margin_y + $rows * $row_h}]]
  utl::info FLW 406 [format "cells %.0f um2, banks %.0f um2, own area %.0f um2 at %.2f" \
    $cell_area $macro_area $own_area $utilization]
  utl::info FLW 407 [format "core height %.1f um: area %.1f, strip %.1f, band %.1f, die area goal %.1f" \
    [expr {$rows * $row_h}] $height_by_area $height_strip $height_band [expr {$rows_by_goal * $row_h}]]
}
set core_y1 [um [expr {$die_h - $margin_y}]]

# rows: the hub block and the bottom row below the band, the top row above it
set band_y0 [um [expr {$core_y0 + $part_h}]]
set band_y1 [um [expr {$core_y1 - $part_h}]]
set notch_y [um [expr {$core_y0 + round((0.5 * $die_h - $core_y0) / $row_h) * $row_h}]]
set notch_y [expr {min(max($notch_y, $band_y0 + $::env(TOP_MIN_STRIP)), $band_y1)}]

# hub block in the outer corner, the strip under the notch above the bottom row's far end
set hub_x0 $core_x0
set hub_y0 $core_y0
set hub_x1 [um [expr {$core_x0 + $hub_w}]]
set hub_y1 $band_y0
set strip_x0 $notch_x
set strip_x1 $core_x1
set strip_y0 $band_y0
set strip_y1 $notch_y

# partitions: two on each leg, pin edges on the band or the strip, pin corners toward the hub block
set part_place [dict create \
  u_part0 [list $core_x0 $band_y1 MX] \
  u_part1 [list [um [expr {$core_x0 + $copy_step}]] $band_y1 MX] \
  u_part2 [list $hub_x1 $core_y0 R0] \
  u_part3 [list [um [expr {$hub_x1 + $copy_step}]] $core_y0 R0]]

# supply straps of every copy in die coordinates, by partition and net
set part_strap_x [dict create]
dict for {name spot} $part_place {
  foreach net {VDD VSS} {
    dict set part_strap_x $name $net [lmap x [dict get $strap_x $net] {um [expr {[lindex $spot 0] + $x}]}]
  }
}

# Banks in two columns, the left one against the core's left edge, with a lane between them that
# runs up to the band. Each column holds two facing pairs, the arrays of one bank index with their
# pin edges across a logic channel; the pairs stand back to back. A left channel opens on the lane,
# a right one on the lane and on the logic column beside u_part2.
# Back-to-back banks keep a gap: the macros' NWell and Metal2 reach their outlines, and abutted they
# broke NW.b1 (8 markers) and M2.b (1,047) along the seam.
set bank_gap 2.0
set bank_channel [um [expr {($band_y0 - $halo - $core_y0 - 4 * $bank_h - $bank_gap) / 2}]]
if {$bank_channel < $::env(TOP_MIN_BANK_CHANNEL)} {
  utl::error FLW 404 [format "bank channels of %.1f um under a %.1f um partition row, %s um needed" \
    $bank_channel $part_h $::env(TOP_MIN_BANK_CHANNEL)]
}
set column_l $core_x0
set lane_x0 [um [expr {$column_l + $bank_w}]]
set lane_x1 [um [expr {$lane_x0 + $lane}]]
set column_r $lane_x1
set logic_x0 [um [expr {$column_r + $bank_w}]]
set logic_x1 [um [expr {$hub_x1 - $side_gap}]]
if {$logic_x1 - $logic_x0 < 2 * $halo + 100} {
  utl::error FLW 418 [format "logic column of %.1f um beside u_part2" [expr {$logic_x1 - $logic_x0}]]
}
set level_a $core_y0
set level_b [um [expr {$level_a + $bank_h + $bank_channel}]]
set level_c [um [expr {$level_b + $bank_h + $bank_gap}]]
set level_d [um [expr {$level_c + $bank_h + $bank_channel}]]
set bank_place [dict create \
  a0 [list $column_l $level_c MX] b0 [list $column_l $level_d R0] \
  a1 [list $column_r $level_c MX] b1 [list $column_r $level_d R0] \
  a2 [list $column_r $level_a MX] b2 [list $column_r $level_b R0] \
  a3 [list $column_l $level_a MX] b3 [list $column_l $level_b R0]]

# logic channels between the facing pin edges, one per pair
set bank_channels [dict create]
foreach index {0 1 2 3} {
  lassign [dict get $bank_place a$index] x y
  dict set bank_channels $index [list $x [um [expr {$y + $bank_h}]] [um [expr {$x + $bank_w}]] [um [expr {$y + $bank_h + $bank_channel}]]]
}

# llr stream, clock and reset on the notch's vertical edge above the strip; decisions, ring and
# scan on the bottom edge below the logic column
set llr_y0 [um [expr {$notch_y + 4.0}]]
set llr_y1 [um [expr {$band_y1 - 4.0}]]
set bottom_pins_x0 [um [expr {$logic_x0 + $halo}]]
set bottom_pins_x1 $logic_x1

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
