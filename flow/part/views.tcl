# the partition's views for the top: one corner a session, from constraints
# without driving cells, so that no arc counts the port driver
foreach lib $::env(VIEW_LIBS) { read_liberty $lib }
read_db $::env(VIEW_DB)
set ::env(SDC_FOR_VIEWS) 1
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
close [file tempfile spef .spef]
write_spef $spef
read_spef $spef
file delete $spef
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
  # The partition routes signals up to Metal5, so TopMetal1 holds only its supply straps and the
  # metal fill, which the top's merge replaces. Its blockage is taken out so that the top routes over
  # the partition between the straps, which stay blocked as pins.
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
    utl::error FLW 445 "$signal_shapes signal wire shapes on TopMetal1, which the abstract leaves to the top"
  }
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] eq $top_metal} {
          utl::error FLW 446 "special wire of [$net getName] on TopMetal1"
        }
      }
    }
  }

  set lef $::env(VIEW_OUT)/sccc_part.lef
  write_abstract_lef -bloat_occupied_layers $lef.full
  set in [open $lef.full]
  set text [read $in]
  close $in
  set pattern {\n *LAYER TopMetal1 ;\n( *RECT [^\n]*\n)+}
  set obstruction [regexp -inline -indices {\n *OBS *\n.*?\n *END *\n} $text]
  if {![llength $obstruction] || ![regexp $pattern [string range $text {*}[lindex $obstruction 0]]]} {
    utl::error FLW 447 "no TopMetal1 blockage found in the abstract's OBS section"
  }
  lassign [lindex $obstruction 0] first last
  regsub $pattern [string range $text $first $last] "\n" section
  set out [open $lef w]
  puts -nonewline $out [string replace $text $first $last $section]
  close $out
  file delete $lef.full
}
