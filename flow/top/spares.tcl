# spare cell clusters for metal-only fixes. Clusters start on a grid of
# SPARE_REACH squares at the flip-flop nearest each square's centre, and more
# are added until every flip-flop lies within SPARE_REACH of one. Their inputs
# are tied low, the flip-flops are plain (unscanned), and the gates are
# dont_touch; the flip-flops are left free for the clock tree builder.
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {$::env(SPARE_REACH) * $dbu}]

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set cell_area 0.0
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master findMTerm SCD] ne "NULL"} { lappend flops [centre $inst] }
}

proc covered {point sites reach} {
  lassign $point x y
  foreach site $sites {
    lassign $site sx sy
    if {hypot($x - $sx, $y - $sy) <= $reach} { return 1 }
  }
  return 0
}

# seed sites
set sites {}
set squares [dict create]
foreach flop $flops {
  lassign $flop x y
  set key [list [expr {$x / $reach}] [expr {$y / $reach}]]
  set cx [expr {([lindex $key 0] + 0.5) * $reach}]
  set cy [expr {([lindex $key 1] + 0.5) * $reach}]
  set distance [expr {hypot($x - $cx, $y - $cy)}]
  if {![dict exists $squares $key] || $distance < [lindex [dict get $squares $key] 0]} {
    dict set squares $key [list $distance $x $y]
  }
}
dict for {key best} $squares { lappend sites [lrange $best 1 2] }

# fill gaps
foreach flop $flops {
  if {![covered $flop $sites $reach]} { lappend sites $flop }
}

# cluster contents: one flip-flop and gates in turn until the share is reached
# The share counts the spare gates and flip-flops but not their ties, and is taken of the final cell
# area. Clock tree, repair and hold buffers still add SPARE_GROWTH to the cell area after this.
proc master_area {name} {
  set master [[ord::get_db] findMaster $name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

proc tied_inputs {name} {
  set count 0
  foreach mterm [[[ord::get_db] findMaster $name] getMTerms] {
    if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} { incr count }
  }
  return $count
}

set menu {sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_inv_1 sg13g2_mux2_1 sg13g2_a21oi_1 sg13g2_buf_2 sg13g2_nand3_1 sg13g2_o21ai_1}
set share [expr {$::env(SPARE_SHARE) * (1 + $::env(SPARE_GROWTH))}]
set cell_per_cluster [expr {$cell_area / [llength $sites]}]
set tie_area [master_area sg13g2_tielo]
set contents {sg13g2_dfrbpq_1}
set area [master_area sg13g2_dfrbpq_1]
set inputs [tied_inputs sg13g2_dfrbpq_1]
# Clusters seeded closer than the reach are small, so each holds at least four gates beside its
# flip-flop, whatever the share alone would leave.
set index 0
while {$area < $share * ($cell_per_cluster + $area + ($inputs + 7) / 8 * $tie_area) || $index < 4} {
  set name [lindex $menu [expr {$index % [llength $menu]}]]
  lappend contents $name
  set area [expr {$area + [master_area $name]}]
  incr inputs [tied_inputs $name]
  incr index
}

# a tie cell drives at most eight spare inputs, the library's fanout limit
set tie_master [$db findMaster sg13g2_tielo]
set number 0
set spare_area 0.0
set tie_total 0.0
foreach site $sites {
  lassign $site x y
  set offset 0
  set ties 0
  set tie_loads 8
  foreach name $contents {
    set master [$db findMaster $name]
    set inst [odb::dbInst_create $block $master "spare_${number}_$offset"]
    $inst setLocation [expr {$x + $offset * 4 * $dbu}] $y
    $inst setPlacementStatus PLACED
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} continue
      if {$tie_loads == 8} {
        set tie_net [odb::dbNet_create $block "spare_tie_${number}_$ties"]
        set tie [odb::dbInst_create $block $tie_master "spare_${number}_tie_$ties"]
        $tie setLocation [expr {$x + $offset * 4 * $dbu}] [expr {$y + 4 * $dbu}]
        $tie setPlacementStatus PLACED
        [$tie findITerm L_LO] connect $tie_net
        $tie setDoNotTouch 1
        set tie_total [expr {$tie_total + $tie_area}]
        set tie_loads 0
        incr ties
      }
      [$inst findITerm [$mterm getName]] connect $tie_net
      incr tie_loads
    }
    if {[$master findMTerm CLK] eq "NULL"} { $inst setDoNotTouch 1 }
    set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr offset
  }
  incr number
}
global_connect
set total [expr {$cell_area + $spare_area + $tie_total}]
puts [format "spares: %d clusters of %d cells and %d ties, %.0f um2 = %.2f%% of cell area, ties %.0f um2 more" \
  $number [llength $contents] [expr {($inputs + 7) / 8}] $spare_area [expr {100 * $spare_area / $total}] $tie_total]
