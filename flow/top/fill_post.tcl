# The notch is kept free for the demodulator on every layer, and the fill engine knows only
# the die's rectangle, so fill that reaches into the notch goes again. The notch is the
# blockage in the die's upper right corner.
set block [ord::get_db_block]
set die [$block getDieArea]
set notch_box {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax] && [$box xMin] > [$die xMin]} {
    set notch_box [list [$box xMin] [$box yMin]]
  }
}
if {$notch_box eq {}} {
  utl::error FLW 451 "no blockage in the die's upper right corner to take for the notch"
}
lassign $notch_box notch_x0 notch_y0

# The flow fills the core alone, which left Metal1 to Metal4 empty under the ring, about a tenth
# of the die. The fill is drawn again over the die, 1 um inside its edge.
set dbu [$block getDbUnitsPerMicron]
foreach fill [$block getFills] {
  odb::dbFill_destroy $fill
}
density_fill -rules $::env(FILL_CONFIG) -area [list [expr {[$die xMin] / double($dbu) + 1.0}] \
  [expr {[$die yMin] / double($dbu) + 1.0}] [expr {[$die xMax] / double($dbu) - 1.0}] [expr {[$die yMax] / double($dbu) - 1.0}]]

set removed 0
foreach fill [$block getFills] {
  set rect [$fill getRect]
  if {[$rect xMax] > $notch_x0 && [$rect yMax] > $notch_y0} {
    odb::dbFill_destroy $fill
    incr removed
  }
}
utl::info FLW 450 "$removed fill shapes taken out of the notch"
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
