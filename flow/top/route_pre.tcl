# A long top wire into a partition input, or out of a partition output into a top gate, can
# break the antenna rule in the GDS while the checker passes, so an antenna diode goes beside
# every partition input and beside every gate that a partition drives.
set db [ord::get_db]
set block [ord::get_db_block]
set diode [$db findMaster sg13g2_antennanp]

proc add_diode {block diode net x y name} {
  set inst [odb::dbInst_create $block $diode $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  return $inst
}

set diodes {}
foreach part [$block getInsts] {
  if {[[$part getMaster] getName] ne "sccc_part"} continue
  foreach iterm [$part getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
      lappend diodes [list [add_diode $block $diode $net $x $y "antenna_[$part getName]_[llength $diodes]"] $x $y]
    } else {
      foreach sink [$net getITerms] {
        if {[$sink getInst] eq $part || [[$sink getMTerm] getIoType] ne "INPUT"} continue
        if {[[[$sink getInst] getMaster] isBlock]} continue
        lassign [[$sink getInst] getLocation] sx sy
        lappend diodes [list [add_diode $block $diode $net $sx $sy "antenna_[$part getName]_[llength $diodes]"] $sx $sy]
      }
    }
  }
}
global_connect
detailed_placement
check_placement -verbose

# No rows lie in the channels along the partitions, so a diode that legalization took more
# than 30 um from its pin guards nothing and only adds wire: it goes again.
set dbu [$block getDbUnitsPerMicron]
set kept 0
set dropped 0
foreach entry $diodes {
  lassign $entry inst x y
  lassign [$inst getLocation] ix iy
  if {hypot($ix - $x, $iy - $y) / $dbu > 30.0} {
    odb::dbInst_destroy $inst
    incr dropped
  } else {
    incr kept
  }
}
utl::info FLW 440 "antenna diodes at partition pins and their loads: $kept kept, $dropped too far from a row"

# Global routing keeps a reserve on the lower layers for local wiring. The grid's Metal5 straps and
# rail stacks already take a fifth of the band's and the strip's tracks, so a larger reserve there
# (0.4 on Metal3, 0.15 above) overflowed 2,375 tracks where the partitions' nets cross. Detailed
# routing closes every signal net with this one in about a minute.
set_global_routing_layer_adjustment Metal2 0.15
set_global_routing_layer_adjustment Metal3 0.1
set_global_routing_layer_adjustment Metal4 0.05
set_global_routing_layer_adjustment Metal5 0.05
set_global_routing_layer_adjustment TopMetal1 0.05
