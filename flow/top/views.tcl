# the top's views for the chip: one corner a session, from constraints without driving cells
foreach lib $::env(VIEW_LIBS) { read_liberty $lib }
read_db $::env(VIEW_DB)
set ::env(SDC_FOR_VIEWS) 1
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set_propagated_clock [all_clocks]
write_timing_model -library_name sccc_top_$::env(VIEW_CORNER) $::env(VIEW_OUT)/sccc_top_$::env(VIEW_CORNER).lib

# Abstract. TopMetal2 belongs to the chip grid and holds no shape of the top, but the abstract's
# bloated blockage covers it as well, so that blockage is taken out once the layer is seen empty.
if {$::env(VIEW_CORNER) eq "slow"} {
  set block [ord::get_db_block]
  set top_metal2 [[ord::get_db_tech] findLayer TopMetal2]
  set shapes 0
  set shape [odb::dbShape]
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $top_metal2} {
          incr shapes
        }
      }
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set items [odb::dbWireShapeItr]
    $items begin $wire
    while {[$items next $shape]} {
      if {[$shape getTechLayer] eq $top_metal2} {
        incr shapes
      }
    }
  }
  if {$shapes > 0} {
    utl::error FLW 448 "$shapes shapes on TopMetal2, which belongs to the chip grid"
  }

  set lef $::env(VIEW_OUT)/sccc_top.lef
  write_abstract_lef -bloat_occupied_layers $lef.full
  set in [open $lef.full]
  set text [read $in]
  close $in
  set count [regsub -all {\n *LAYER TopMetal2 ;\n( *RECT [^\n]*\n)+} $text "\n" text]
  if {$count != 1} {
    utl::error FLW 449 "expected one TopMetal2 blockage in the abstract, found $count"
  }
  # the blockage of each layer leaves the notch open for the demodulator
  set die [$block getDieArea]
  set notch {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax] && [$box xMin] > [$die xMin]} {
      set notch [list [$box xMin] [$box yMin]]
    }
  }
  if {$notch eq {}} {
    utl::error FLW 453 "no blockage in the die's upper right corner to take for the notch"
  }
  set dbu [$block getDbUnitsPerMicron]
  lassign $notch notch_x notch_y
  set width [format %g [expr {[$die xMax] / double($dbu)}]]
  set height [format %g [expr {[$die yMax] / double($dbu)}]]
  set full "RECT  0 0 $width $height ;"
  set lower "RECT  0 0 $width [format %g [expr {$notch_y / double($dbu)}]] ;"
  set upper "RECT  0 [format %g [expr {$notch_y / double($dbu)}]] [format %g [expr {$notch_x / double($dbu)}]] $height ;"
  set count [regsub -all -line "^( *)[string map {. \\.} $full]\$" $text "\\1$lower\n\\1$upper" text]
  if {$count == 0} {
    utl::error FLW 454 "no blockage over the whole die in the abstract"
  }

  set out [open $lef w]
  puts -nonewline $out $text
  close $out
  file delete $lef.full
}
