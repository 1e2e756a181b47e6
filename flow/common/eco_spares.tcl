# metal-only ECO of a routed, filled level from its list of edits (ECO_EDITS), on ECO_DB, into
# ECO_OUT; the flow's fill step draws the metal fill again
set block [ord::get_db_block]
if {$block eq "NULL"} {
  read_db $::env(ECO_DB)
  set block [ord::get_db_block]
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set ::eco_dbu [$block getDbUnitsPerMicron]

# placement and masters of every cell, to prove afterwards that none changed
proc eco_cells {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

# pins of every net
proc eco_connections {block} {
  set connections [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] { lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
    foreach bterm [$net getBTerms] { lappend pins "PIN/[$bterm getName]" }
    dict set connections [$net getName] [lsort $pins]
  }
  return $connections
}

proc eco_fail {text} { utl::error FLW 490 "eco: $text" }

proc eco_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { eco_fail "no cell $name" }
  return $inst
}

proc eco_iterm {inst_name pin} {
  set iterm [[eco_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL"} { eco_fail "no pin $pin on $inst_name" }
  return $iterm
}

proc eco_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} { eco_fail "no net $name" }
  return $net
}

# the net on a pin, by name
proc eco_net_of {inst_name pin} {
  set net [[eco_iterm $inst_name $pin] getNet]
  if {$net eq "NULL"} { eco_fail "$inst_name/$pin is not connected" }
  return [$net getName]
}

# a new net, which must not exist yet
proc eco_new_net {name} {
  set block [ord::get_db_block]
  if {[$block findNet $name] ne "NULL"} { eco_fail "net $name exists already" }
  return [odb::dbNet_create $block $name]
}

# reconnect one pin; a net left without pins goes
proc eco_connect {inst_name pin net_name} {
  set iterm [eco_iterm $inst_name $pin]
  set inst [$iterm getInst]
  if {[$inst isDoNotTouch]} { eco_fail "$inst_name is dont_touch" }
  set old [$iterm getNet]
  if {$old ne "NULL"} { $iterm disconnect }
  $iterm connect [eco_net $net_name]
  if {$old ne "NULL"} { eco_drop_if_empty $old }
}

proc eco_drop_if_empty {net} {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    lappend ::eco_dropped [$net getName]
    odb::dbNet_destroy $net
  }
}

# loads of a net, as {instance pin} pairs
proc eco_loads {net_name} {
  set loads {}
  foreach iterm [[eco_net $net_name] getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
      lappend loads [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    }
  }
  return $loads
}

# whether a load only carries scan data: a scan-in pin, or buffers that lead only to scan-in pins
proc eco_scan_only {inst_name pin} {
  if {$pin eq "SCD"} { return 1 }
  set inst [eco_inst $inst_name]
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} { return 0 }
  set out [[$inst findITerm X] getNet]
  if {$out eq "NULL"} { return 0 }
  foreach load [eco_loads [$out getName]] {
    if {![eco_scan_only {*}$load]} { return 0 }
  }
  return 1
}

proc eco_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::eco_dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::eco_dbu}]
}

# A spare is a cell of the spare clusters whose inputs all lie on a spare tie net and whose
# output is free. The nearest one of the given masters to the register it serves is taken.
proc eco_spare_free {inst} {
  if {![string match spare_* [$inst getName]] || [string match *_tie_* [$inst getName]]} { return 0 }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![string match spare_tie_* [$net getName]]} { return 0 }
    } elseif {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 0
    }
  }
  return 1
}

set ::eco_used {}
set ::eco_avoid {}
set ::eco_dropped {}
set ::eco_reused {}

# connections: pin -> net name, or "tie" to leave the pin on its tie net
proc eco_spare {masters register connections why} {
  set block [ord::get_db_block]
  lassign [eco_centre [eco_inst $register]] rx ry
  set best ""
  set best_distance 1e30
  foreach inst [$block getInsts] {
    if {[lsearch -exact $masters [[$inst getMaster] getName]] < 0 || ![eco_spare_free $inst]} continue
    if {[lsearch -exact $::eco_avoid [$inst getName]] >= 0} continue
    lassign [eco_centre $inst] x y
    set distance [expr {hypot($x - $rx, $y - $ry)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} { eco_fail "no free spare of $masters left" }
  $best setDoNotTouch 0
  set name [$best getName]
  dict for {pin net} $connections {
    if {$net eq "tie"} continue
    eco_connect $name $pin $net
  }
  lappend ::eco_used [list $name [[$best getMaster] getName] [format %.1f $best_distance] $register $why]
  puts [format "eco spare %s (%s) %.1f um from %s: %s" $name [[$best getMaster] getName] $best_distance $register $why]
  return $name
}

# an existing cell that the edit takes for another purpose
proc eco_reuse {inst_name register why} {
  lassign [eco_centre [eco_inst $register]] rx ry
  lassign [eco_centre [eco_inst $inst_name]] x y
  set distance [expr {hypot($x - $rx, $y - $ry)}]
  lappend ::eco_reused [list $inst_name [[[eco_inst $inst_name] getMaster] getName] [format %.1f $distance] $register $why]
  puts [format "eco reused %s %.1f um from %s: %s" $inst_name $distance $register $why]
}

set cells_before [eco_cells $block]
set before [eco_connections $block]

# the metal fill goes, and the flow's fill step draws it again around the new wires
set fills [$block getFills]
foreach fill $fills { odb::dbFill_destroy $fill }
puts "eco: [llength $fills] metal fill shapes taken out"

source $::env(ECO_EDITS)

# no cell may have changed
set cells_after [eco_cells $block]
if {$cells_after ne $cells_before} {
  set changed 0
  dict for {name cell} $cells_before {
    if {![dict exists $cells_after $name] || [dict get $cells_after $name] ne $cell} { incr changed }
  }
  eco_fail "cells differ from the start database ($changed changed, [dict size $cells_after] against [dict size $cells_before])"
}

# markers of the router's report
proc eco_markers {report} {
  set count 0
  set in [open $report]
  while {[gets $in line] >= 0} {
    if {[string match "violation type:*" $line]} { incr count }
  }
  close $in
  return $count
}

# Every net whose pins changed is routed again. Its old wire stays in the database: the router
# takes what still serves and lays the rest, and leaves the other nets' wires where they are,
# moving one only to make way. (With the old wires destroyed first, it left the pins of the
# spare cells open in the dense partition.)
set after [eco_connections $block]
set touched {}
dict for {name pins} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
  lappend touched $name
}
puts "eco: [llength $touched] nets touched: [join $touched {, }]"

# A spare's tie net keeps its stubs on the inputs that left it, which at the top shut the new
# nets out of those pins (DRT-0073). With ECO_TIE_WIRES=redo its wire goes, and the router lays
# it again; the partition's ECO kept them and routed clean.
foreach name $touched {
  if {[string match spare_tie_* $name] && $::env(ECO_TIE_WIRES) eq "redo"} {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
}
puts "eco: [llength $::eco_dropped] nets left without pins and removed: [join $::eco_dropped {, }]"
global_route
set drc $::env(ECO_OUT)/eco_route_drc.rpt
detailed_route -output_drc $drc -verbose 1
set markers [eco_markers $drc]
puts "eco: detailed route leaves $markers violations"
if {$markers} {
  write_db $::env(ECO_OUT)/eco_failed.odb
  eco_fail "$markers routing violations left, see $drc"
}

set antenna_nets [check_antennas]
puts "eco: $antenna_nets nets break the antenna rules after routing"
global_connect
check_placement

set out [open $::env(ECO_OUT)/eco_spares.tsv w]
puts $out "cell\tmaster\tdistance_um\tregister\tuse\tkind"
foreach use $::eco_used { puts $out "[join $use \t]\tspare" }
foreach use $::eco_reused { puts $out "[join $use \t]\treused" }
close $out
set out [open $::env(ECO_OUT)/eco_nets.txt w]
puts $out [join $touched \n]
close $out
write_db $::env(ECO_OUT)/5_route.odb
puts "eco: [llength $::eco_used] spares used, [llength $::eco_reused] cells reused, [llength $touched] nets touched"
