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
set menu {sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_inv_1 sg13g2_mux2_1 sg13g2_a21oi_1 sg13g2_buf_2 sg13g2_nand3_1 sg13g2_o21ai_1}
set target [expr {$::env(SPARE_SHARE) * $cell_area / (1 - $::env(SPARE_SHARE))}]
set per_cluster [expr {$target / [llength $sites]}]
set contents {sg13g2_dfrbpq_1 sg13g2_tielo}
set area 0.0
foreach name $contents {
  set master [$db findMaster $name]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
# Clusters seeded closer than the reach are small, so each holds at least four gates beside its
# flip-flop, whatever the share alone would leave.
set index 0
while {$area < $per_cluster || $index < 4} {
  set name [lindex $menu [expr {$index % [llength $menu]}]]
  lappend contents $name
  set master [$db findMaster $name]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  incr index
}

# a tie cell drives at most eight spare inputs, the library's fanout limit
set tie_master [$db findMaster sg13g2_tielo]
set number 0
set spare_area 0.0
foreach site $sites {
  lassign $site x y
  set offset 0
  set ties 0
  set tie_loads 8
  foreach name [lsearch -all -inline -not -exact $contents sg13g2_tielo] {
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
        set spare_area [expr {$spare_area + double([$tie_master getWidth]) * [$tie_master getHeight] / $dbu / $dbu}]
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
puts [format "spares: %d clusters of %d cells, %.0f um2 = %.2f%% of cell area" \
  $number [llength $contents] $spare_area [expr {100 * $spare_area / ($cell_area + $spare_area)}]]
