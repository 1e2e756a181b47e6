# a floorplan with its grid: legal macros and every supply pin joined
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set faults {}

# macros
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} { lappend faults "macro $name is not fixed" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "macro $name lies outside the core"
  }
  if {[$box xMin] % 5 || [$box yMin] % 5} { lappend faults "macro $name is off the manufacturing grid" }
  # supply pins run upright on the macros' own layers only when the macro is not turned
  if {[$inst getOrient] ni {R0 MX}} { lappend faults "macro $name is turned [$inst getOrient], not R0 or MX" }
  foreach other $macros {
    set obox [$other getBBox]
    if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
      lappend faults "macro $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}

# a hardened block's signal pins on the routing tracks of their layers
foreach inst $macros {
  if {[[$inst getMaster] getName] ne "sccc_part"} continue
  set off 0
  set grids {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach geometry [$mpin getGeometry] {
        set layer [$geometry getTechLayer]
        if {![dict exists $grids [$layer getName]]} {
          set grid [$block findTrackGrid $layer]
          set tracks {}
          if {$grid ne "NULL"} {
            set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
            foreach coordinate [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}] { dict set tracks $coordinate 1 }
          }
          dict set grids [$layer getName] [list $vertical $tracks]
        }
        lassign [dict get $grids [$layer getName]] vertical tracks
        set box [$iterm getBBox]
        set centre [expr {$vertical ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
        if {![dict exists $tracks $centre]} { incr off }
        break
      }
      break
    }
  }
  if {$off} { lappend faults "$off signal pins of [$inst getName] lie off the routing tracks of their layers" }
}

# supplies
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} connected] || !$connected} { lappend faults "grid of $net has unconnected shapes: $connected" }
}

foreach fault $faults { puts "FAIL: $fault" }
puts "floorplan database: [llength $macros] macros, [llength $faults] faults"
exit [expr {[llength $faults] > 0}]
