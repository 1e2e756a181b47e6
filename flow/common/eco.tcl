# timing and slew repair on a routed level, against the parasitics that
# sign-off extracted at each corner
define_corners slow fast
foreach lib $::env(ECO_SLOW_LIBS) { read_liberty -corner slow $lib }
foreach lib $::env(ECO_FAST_LIBS) { read_liberty -corner fast $lib }
read_db $::env(ECO_DB)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]

read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)

proc report_slack {label} {
  puts [format "eco %s: setup %.3f ns, hold %.3f ns" $label [sta::worst_slack -max] [sta::worst_slack -min]]
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
report_slack before

# connections of every net, to find those the repair touches
proc net_shapes {block} {
  set shapes [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]/[[$inst getMaster] getName]/[$inst getLocation]/[$inst getOrient]"
    }
    dict set shapes [$net getName] [lsort $pins]
  }
  return $shapes
}
set block [ord::get_db_block]
set masters [dict create]
foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }

# Decap and filler make room for the repair's cells and diodes. The decap cells come back where
# nothing landed, and the rest of the gaps get new decap, before the router runs.
source [file join [file dirname [info script]] decap_fill.tcl]
proc take_out_decap {block} {
  set decaps {}
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match sg13g2_decap_* $name]} {
      lappend decaps [list [$inst getName] [$inst getMaster] [$inst getOrient] {*}[$inst getLocation]]
      odb::dbInst_destroy $inst
    } elseif {[lsearch -exact $::env(FILL_CELLS) $name] >= 0} {
      odb::dbInst_destroy $inst
    }
  }
  return $decaps
}

proc put_back_decap {block decaps prefix} {
  set spans [dict create]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set restored 0
  foreach decap $decaps {
    lassign $decap name master orient x y
    set x1 [expr {$x + [$master getWidth]}]
    set free 1
    if {[dict exists $spans $y]} {
      foreach span [dict get $spans $y] {
        if {[lindex $span 0] < $x1 && [lindex $span 1] > $x} { set free 0; break }
      }
    }
    if {!$free} continue
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
  }
  set added [decap_fill $block $prefix]
  puts "eco: [llength $decaps] decap cells taken out, $restored put back, $added added"
  global_connect
}

# repair
set decaps [take_out_decap $block]
set before [net_shapes $block]
global_route -start_incremental
repair_design
repair_timing -setup -skip_pin_swap -skip_gate_cloning -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -skip_pin_swap -hold_margin $::env(HOLD_SLACK_MARGIN)

# A macro input that a weak gate drives from afar can stay over its slew limit, since the repair
# finds no stronger cell of that gate; such a pin gets a buffer of its own beside it.
sta::redirect_string_begin
report_check_types -max_slew -violators
set slew_report [sta::redirect_string_end]
set buffered 0
foreach line [split $slew_report "\n"] {
  if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} continue
  set slash [string last / $name]
  set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
  if {$iterm eq "NULL" || [[$iterm getMTerm] getIoType] ne "INPUT"} continue
  set box [$iterm getBBox]
  set dbu [$block getDbUnitsPerMicron]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  insert_buffer -load_pins [sta::find_pin $name] -buffer_cell sg13g2_buf_4 -location [list $x $y] \
    -buffer_name eco_slew_$buffered -net_name eco_slew_net_$buffered
  incr buffered
}
puts "eco: $buffered macro inputs buffered for slew"

# only new and resized cells move
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

put_back_decap $block $decaps ECO_DECAP

# wires of every changed net go, and the router lays them again
set touched 0
dict for {name pins} [net_shapes $block] {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  incr touched
}
puts "eco: $touched nets touched"
global_route -end_incremental
detailed_route -output_drc $::env(ECO_OUT)/eco_route_drc.rpt -verbose 1

# rerouted nets can break the antenna rules again
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  set decaps [take_out_decap $block]
  repair_antennas
  put_back_decap $block $decaps ECO_ANTENNA_DECAP_$round
  detailed_route -output_drc $::env(ECO_OUT)/eco_route_drc.rpt -verbose 1
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# the database goes out ahead of extraction, which drops the router's patches
write_db $::env(ECO_OUT)/5_route.odb
write_sdc -no_timestamp $::env(ECO_OUT)/5_route.sdc
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
close [file tempfile spef .spef]
write_spef $spef
read_spef $spef
file delete $spef
report_slack after
