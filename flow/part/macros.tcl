# the three macros lie along the bottom edge, away from the pin corner. The
# two alpha macros face each other across one channel, the lower one mirrored
# so that its pins point up; the LLR macro sits on the upper alpha macro's
# pinless edge and faces the logic above it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set x0 [expr {double([$core xMin]) / $dbu}]
set y0 [expr {double([$core yMin]) / $dbu}]

proc macros_of {block pattern} {
  set found {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} { lappend found $inst }
  }
  lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found
}
proc height_of {inst} {
  expr {double([[$inst getMaster] getHeight]) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

lassign [macros_of $block RM_IHPSG13_1P_64x64*] alpha_in alpha_out
set llr [lindex [macros_of $block RM_IHPSG13_1P_256x64*] 0]
set channel $::env(PART_MACRO_CHANNEL)
set gap 7.56

set y $y0
place_macro -macro_name [$alpha_in getName] -location [list $x0 $y] -orientation MX
set y [expr {$y + [height_of $alpha_in] + $channel}]
place_macro -macro_name [$alpha_out getName] -location [list $x0 $y] -orientation R0
set y [expr {$y + [height_of $alpha_out] + $gap}]
place_macro -macro_name [$llr getName] -location [list $x0 $y] -orientation MX

foreach inst [list $alpha_in $alpha_out $llr] {
  $inst setPlacementStatus FIRM
  puts "macro [$inst getName] [[$inst getMaster] getName] at [$inst getLocation] [$inst getOrient]"
}

# keep cells out of the slit between the back-to-back macros
set xl [expr {double([lindex [$llr getLocation] 0]) / $dbu}]
set xr [expr {$xl + double([[$llr getMaster] getWidth]) / $dbu}]
set ybottom [expr {double([lindex [$alpha_out getLocation] 1]) / $dbu + [height_of $alpha_out]}]
odb::dbBlockage_create $block [expr {int($xl * $dbu)}] [expr {int($ybottom * $dbu)}] \
  [expr {int($xr * $dbu)}] [expr {int(($ybottom + $gap) * $dbu)}]
