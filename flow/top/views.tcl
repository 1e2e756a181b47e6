# the top's views for the chip: one corner a session, from constraints without driving cells

# pins of a LEF macro and of a DEF's PINS section: name, direction, use and
# shapes in database units, a DEF port's shapes placed by its location
proc shape {layer x0 y0 x1 y1} {
  list $layer [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]
}

proc orient {orient x y} {
  switch -- $orient {
    N { list $x $y }
    S { list [expr {-$x}] [expr {-$y}] }
    W { list [expr {-$y}] $x }
    E { list $y [expr {-$x}] }
    FN { list [expr {-$x}] $y }
    FS { list $x [expr {-$y}] }
    FW { list [expr {-$y}] [expr {-$x}] }
    FE { list $y $x }
    default { utl::error FLW 473 "pin orientation $orient is unknown" }
  }
}

proc lef_pins {file dbu} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set pins {}
  set pin ""
  foreach line [split $text \n] {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      PIN {
        set pin [lindex $words 1]
        dict set pins $pin [dict create direction INPUT use SIGNAL shapes {}]
      }
      END { if {[lindex $words 1] eq $pin} { set pin "" } }
      DIRECTION { if {$pin ne ""} { dict set pins $pin direction [lindex $words 1] } }
      USE { if {$pin ne ""} { dict set pins $pin use [lindex $words 1] } }
      LAYER { set layer [lindex $words 1] }
      RECT {
        if {$pin eq ""} continue
        if {[lindex $words 1] eq "MASK"} { set words [lreplace $words 1 2] }
        set box [lmap value [lrange $words 1 4] { expr {round($value * $dbu)} }]
        dict with pins $pin { lappend shapes [shape $layer {*}$box] }
      }
    }
  }
  return $pins
}

proc def_pins {file} {
  set channel [open $file]
  set dbu ""
  set section ""
  set inside 0
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*UNITS DISTANCE MICRONS (\d+)} $line -> dbu]} continue
    if {[regexp {^\s*PINS\s} $line]} {
      set inside 1
    } elseif {[regexp {^\s*END PINS} $line]} {
      break
    } elseif {$inside} {
      append section $line " "
    }
  }
  close $channel
  if {$dbu eq "" || !$inside} { utl::error FLW 474 "[file tail $file] has no units or no PINS section" }
  set pins {}
  foreach statement [split $section ";"] {
    set words [regexp -all -inline {\S+} $statement]
    if {[lindex $words 0] ne "-"} continue
    set entry [dict create direction INPUT use SIGNAL shapes {}]
    set port {}
    for {set i 2} {$i < [llength $words]} {incr i} {
      switch -- [lindex $words $i] {
        DIRECTION { dict set entry direction [lindex $words [incr i]] }
        USE { dict set entry use [lindex $words [incr i]] }
        PORT { set port {} }
        LAYER {
          set layer [lindex $words [incr i]]
          while {[lindex $words $i+1] ne "("} { incr i }
          lassign [lrange $words $i+2 $i+3] x0 y0
          lassign [lrange $words $i+6 $i+7] x1 y1
          incr i 8
          lappend port [list $layer $x0 $y0 $x1 $y1]
        }
        FIXED - PLACED - COVER {
          lassign [lrange $words $i+2 $i+3] x y
          set turn [lindex $words $i+5]
          incr i 5
          foreach box $port {
            lassign $box layer x0 y0 x1 y1
            lassign [orient $turn $x0 $y0] a0 b0
            lassign [orient $turn $x1 $y1] a1 b1
            dict lappend entry shapes [shape $layer [expr {$x + $a0}] [expr {$y + $b0}] [expr {$x + $a1}] [expr {$y + $b1}]]
          }
          set port {}
        }
      }
    }
    dict set pins [lindex $words 1] $entry
  }
  list $dbu $pins
}

# the abstract's pins must be those of the final DEF: the same names,
# directions, uses and shapes
proc check_pins {lef def} {
  lassign [def_pins $def] dbu placed
  set drawn [lef_pins $lef $dbu]
  set faults {}
  dict for {pin entry} $drawn {
    if {![dict exists $placed $pin]} {
      lappend faults "$pin is not in the DEF"
      continue
    }
    foreach key {direction use} {
      if {[dict get $entry $key] ne [dict get $placed $pin $key]} {
        lappend faults "$pin: $key [dict get $entry $key] in the LEF, [dict get $placed $pin $key] in the DEF"
      }
    }
    if {[lsort -unique [dict get $entry shapes]] ne [lsort -unique [dict get $placed $pin shapes]]} {
      lappend faults "$pin: shapes differ"
    }
  }
  dict for {pin entry} $placed {
    if {![dict exists $drawn $pin]} { lappend faults "$pin is not in the LEF" }
  }
  if {[llength $faults]} {
    foreach fault [lrange $faults 0 9] { puts "pin fault: $fault" }
    utl::error FLW 475 "[file tail $lef]: [llength $faults] pins differ from [file tail $def]"
  }
  puts "[file tail $lef]: [dict size $drawn] pins, equal to those of [file tail $def]"
}

if {[info exists ::env(VIEW_DEF)]} {
  set def $::env(VIEW_DEF)
} else {
  set def [file rootname $::env(VIEW_DB)].def
}
if {[info exists ::env(VIEW_CHECK_LEF)]} {
  check_pins $::env(VIEW_CHECK_LEF) $def
  exit 0
}

# timing model
foreach lib $::env(VIEW_LIBS) { read_liberty $lib }
read_db $::env(VIEW_DB)
set ::env(SDC_FOR_VIEWS) 1
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)

# The model is timed on sign-off's extraction of this layout at this corner,
# which flat timing reads as well. The flow's own extraction reaches timing
# only through a SPEF, and a model written without one carried no wires.
if {![info exists ::env(VIEW_SPEF)] || ![file readable $::env(VIEW_SPEF)]} {
  utl::error FLW 470 "VIEW_SPEF must name sign-off's parasitics of this layout at the $::env(VIEW_CORNER) corner"
}
read_spef $::env(VIEW_SPEF)

# A routed net left without parasitics means a SPEF of another layout. Only
# drivers without a wire (unloaded inputs, tied pins) may stay unannotated.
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
    if {$instance eq "NULL"} { utl::error FLW 471 "unannotated driver $name is neither a port nor a pin of the layout" }
    set term [$instance findITerm [string range $name $slash+1 end]]
  }
  set net [$term getNet]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} { lappend stale $name }
}
if {[llength $stale]} {
  utl::error FLW 472 "[llength $stale] routed drivers lack parasitics in [file tail $::env(VIEW_SPEF)], first [lindex $stale 0]"
}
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
  check_pins $lef $def
}
