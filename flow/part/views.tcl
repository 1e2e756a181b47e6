# the partition's views for the top: one corner a session, from constraints
# without driving cells, so that no arc counts the port driver
foreach lib $::env(VIEW_LIBS) { read_liberty $lib }
read_db $::env(VIEW_DB)
set ::env(SDC_FOR_VIEWS) 1
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)

# parasitics
# The view is timed on sign-off's extraction of this layout at this corner, which flat timing reads
# as well. The flow's own extraction took the vias at a tenth of the kit's resistance and scaled no
# capacitance by corner, so the clock tree came out 0.04 ns short at the slow corner.
if {![info exists ::env(VIEW_SPEF)] || ![file readable $::env(VIEW_SPEF)]} {
  utl::error FLW 476 "VIEW_SPEF must name sign-off's parasitics of this layout at the $::env(VIEW_CORNER) corner"
}
read_spef $::env(VIEW_SPEF)

# A routed net left without parasitics means a SPEF of another layout. Only spare
# cells and unread inputs, which carry no wire, may stay unannotated.
set block [ord::get_db_block]
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set stale {}
foreach line [split $text \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set term [$block findBTerm $name]
  if {$term eq "NULL"} {
    set slash [string last / $name]
    set instance [$block findInst [string range $name 0 $slash-1]]
    if {$instance eq "NULL"} {
      utl::error FLW 477 "unannotated driver $name is neither a port nor a pin of the layout"
    }
    set term [$instance findITerm [string range $name $slash+1 end]]
  }
  set net [$term getNet]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} { lappend stale $name }
}
if {[llength $stale]} {
  utl::error FLW 478 "[llength $stale] routed drivers lack parasitics in [file tail $::env(VIEW_SPEF)], first [lindex $stale 0]"
}
set_propagated_clock [all_clocks]
write_timing_model -library_name sccc_part_$::env(VIEW_CORNER) $::env(VIEW_OUT)/sccc_part_$::env(VIEW_CORNER).lib
if {$::env(VIEW_CORNER) eq "slow"} {
  # Transistor netlist, which the top's sign-off compares the merged partition with. Escaped
  # brackets in net names become underscores, since some LVS tools merge such names.
  write_cdl -masters $::env(VIEW_CDL) $::env(VIEW_OUT)/sccc_part.cdl.raw
  set in [open $::env(VIEW_OUT)/sccc_part.cdl.raw]
  set text [read $in]
  close $in
  set out [open $::env(VIEW_OUT)/sccc_part.cdl w]
  puts -nonewline $out [string map [list "\\\[" _ "\\\]" _] $text]

  # the SRAMs stand as black boxes: their pins, as the kit's netlist gives them
  foreach cdl $::env(VIEW_CDL_MACROS) {
    set name [file rootname [file tail $cdl]]
    set in [open $cdl]
    set header {}
    while {[gets $in line] >= 0} {
      if {$header eq {} && [string match ".SUBCKT $name *" $line]} {
        set header $line
      } elseif {$header ne {} && [string match "+*" $line]} {
        append header "\n$line"
      } elseif {$header ne {}} {
        break
      }
    }
    close $in
    if {$header eq {}} {
      utl::error FLW 452 "no subcircuit $name in $cdl"
    }
    puts $out "\n$header\n.ENDS $name"
  }
  close $out
  file delete $::env(VIEW_OUT)/sccc_part.cdl.raw

  # abstract
  # Signals stay on Metal5 and below. TopMetal1 holds the supply straps,
  # which are the partition's supply pins, and metal fill, so the abstract
  # blocks the layer to the top's signals.
  set block [ord::get_db_block]
  set top_metal [[ord::get_db_tech] findLayer TopMetal1]
  set signal_shapes 0
  set shape [odb::dbShape]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape getTechLayer] eq $top_metal} {
        incr signal_shapes
      }
    }
  }
  if {$signal_shapes > 0} {
    utl::error FLW 445 "$signal_shapes signal wire shapes on TopMetal1, which carries only supply straps and fill"
  }
  set lef $::env(VIEW_OUT)/sccc_part.lef
  write_abstract_lef -bloat_occupied_layers $lef.full

  # The top's grid reaches each strap pin across the outline at both ends,
  # so the TopMetal1 blockage leaves a window around every strap over the
  # die's height, 3 um wider on each side than the pin. The fill keeps 5 um.
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set margin [expr {int(3.0 * $dbu)}]
  set windows {}
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] ni {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[$box getTechLayer] ne $top_metal} continue
        lappend windows [list [expr {max([$box xMin] - $margin, [$die xMin])}] [expr {min([$box xMax] + $margin, [$die xMax])}]]
      }
    }
  }
  if {![llength $windows]} {
    utl::error FLW 447 "no supply pin on TopMetal1 to leave a window for"
  }
  set rects {}
  set x [$die xMin]
  foreach window [lsort -integer -index 0 $windows] {
    lassign $window x0 x1
    if {$x0 > $x} {
      lappend rects [format "     RECT  %g %g %g %g ;" [expr {double($x) / $dbu}] [expr {double([$die yMin]) / $dbu}] \
        [expr {double($x0) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
    }
    set x [expr {max($x, $x1)}]
  }
  if {$x < [$die xMax]} {
    lappend rects [format "     RECT  %g %g %g %g ;" [expr {double($x) / $dbu}] [expr {double([$die yMin]) / $dbu}] \
      [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
  }
  set in [open $lef.full]
  set text [read $in]
  close $in
  set pattern {(\n *LAYER TopMetal1 ;\n)( *RECT [^\n]*\n)+}
  set obstruction [regexp -inline -indices {\n *OBS *\n.*?\n *END *\n} $text]
  if {![llength $obstruction] || ![regexp $pattern [string range $text {*}[lindex $obstruction 0]]]} {
    utl::error FLW 448 "no TopMetal1 blockage found in the abstract's OBS section"
  }
  lassign [lindex $obstruction 0] first last
  regsub $pattern [string range $text $first $last] "\\1[join $rects \n]\n" section
  set out [open $lef w]
  puts -nonewline $out [string replace $text $first $last $section]
  close $out
  file delete $lef.full
}
