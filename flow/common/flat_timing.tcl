# run settings
set level $::env(FLAT_LEVEL)
set corner $::env(FLAT_CORNER)
set estimate [expr {[info exists ::env(FLAT_ESTIMATE)] && $::env(FLAT_ESTIMATE) eq "1"}]
set step run
if {[info exists ::env(FLAT_STEP)]} { set step $::env(FLAT_STEP) }
set mode ""
if {[info exists ::env(SDC_MODE)]} { set mode $::env(SDC_MODE) }
set tag "flat $level $mode $corner"
if {$estimate} { append tag " estimate" }

proc fail {text} {
  puts "$::tag: FAIL: $text"
  exit 1
}

proc input {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
  foreach file $::env($name) {
    if {![file readable $file]} { fail "$name: $file is missing" }
  }
  return $::env($name)
}

if {$level ni {part top flat}} { fail "FLAT_LEVEL must be part, top or flat" }
if {$corner ni {slow fast}} { fail "FLAT_CORNER must be slow or fast" }
set libs [input FLAT_LIBS]

# estimated top parasitics
# The top before routing has no extracted SPEF. Its wires are estimated from
# the placement, written with the netlist so that the two match, and every
# run on them is marked as an estimate.
if {$step eq "estimate"} {
  set tag "flat top estimate"
  set database [input FLAT_TOP_DB]
  foreach lib $libs { read_liberty $lib }
  read_db $database
  source [input PLATFORM_DIR]/setRC.tcl
  estimate_parasitics -placement -spef_file $::env(FLAT_TOP_SPEF)
  write_verilog $::env(FLAT_TOP_NETLIST)
  foreach name {FLAT_TOP_SPEF FLAT_TOP_NETLIST} { input $name }
  puts "$tag: [file tail $::env(FLAT_TOP_SPEF)] and [file tail $::env(FLAT_TOP_NETLIST)] written from [file tail $database]"
  exit 0
}

# netlists: the partition alone (part), the top with the partition's timing
# view (top), or the top with every partition instance linked to the
# partition's gate netlist (flat)
if {$mode eq ""} { fail "SDC_MODE is not set" }
if {$level ne "part" && (![info exists ::env(FLAT_TOP_SPEF)] || ![file readable $::env(FLAT_TOP_SPEF)])} {
  if {$estimate} { fail "the estimated top parasitics are missing, run the estimate step first" }
  fail "the top's extracted SPEF is missing; before the top is routed, set FLAT_ESTIMATE=1 to time it on estimated wires"
}
foreach lib $libs { read_liberty $lib }
set part_netlist [input FLAT_PART_NETLIST]
if {$level eq "part"} {
  read_verilog $part_netlist
  set design sccc_part
} else {
  read_verilog [input FLAT_TOP_NETLIST]
  if {$level eq "flat"} { read_verilog $part_netlist }
  set design sccc_top
}
if {[catch {link_design -no_black_boxes $design} linked] || $linked ne "1"} {
  fail "$design does not link: a cell or module is neither in the netlists nor in the libraries"
}

# The partition instances must be modules of the gate netlist in the flat
# case and cells of the timing view on the top alone, never the other way.
set instances {}
if {$level ne "part"} {
  foreach instance [get_cells -quiet *] {
    if {[get_property $instance ref_name] eq "sccc_part"} { lappend instances $instance }
  }
  if {![llength $instances]} { fail "$design holds no sccc_part instance" }
  foreach instance $instances {
    set hierarchical [get_property $instance is_hierarchical]
    if {$level eq "flat" && !$hierarchical} {
      fail "[get_full_name $instance] is a library cell, not the partition's netlist"
    }
    if {$level eq "top" && $hierarchical} {
      fail "[get_full_name $instance] is a module, not the partition's timing view"
    }
  }
}
puts "$tag: linked $design, [sta::network_leaf_instance_count] cells, [llength $instances] partition instances"

# parasitics
proc unannotated {} {
  with_output_to_variable text { report_parasitic_annotation }
  if {![regexp {Found (\d+) unannotated drivers} $text -> count] ||
      ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    fail "report_parasitic_annotation printed no counts"
  }
  return [expr {$count + $partial}]
}

proc read_parasitics {file args} {
  set before [unannotated]
  if {[catch {read_spef {*}$args $file} message]} { fail "read_spef $args [file tail $file]: $message" }
  set after [unannotated]
  set label [string trim "[file tail $file] [join $args]"]
  puts "$::tag: $label: [expr {$before - $after}] drivers annotated"
  if {$after >= $before} { fail "$label annotated no driver that had no parasitics" }
}

set drivers [unannotated]
if {$level eq "part"} {
  read_parasitics [input FLAT_PART_SPEF]
} else {
  read_parasitics $::env(FLAT_TOP_SPEF)
}
if {$level eq "flat"} {
  set paths [lmap instance $instances { get_full_name $instance }]
  if {[info exists ::env(FLAT_PART_PATHS)]} { set paths $::env(FLAT_PART_PATHS) }
  foreach path $paths { read_parasitics [input FLAT_PART_SPEF] -path $path }
}

# annotation check
# Drivers with no load (spare cells, inputs the partition does not read) get
# no net in the SPEF, and tie cells never switch, so both are counted and let
# pass. Every other driver must be annotated in full, as sign-off requires
# of every loaded net, so the limit is none unless FLAT_UNANNOTATED_LIMIT
# says otherwise.
proc driver_kind {name} {
  set pin [get_pins -quiet $name]
  if {[llength $pin]} {
    if {[sta::pin_sim_logic_value $pin] in {0 1}} { return constant }
    set net [get_nets -quiet -of_objects $pin]
  } else {
    set port [get_ports -quiet $name]
    if {![llength $port]} { return unknown }
    set net [get_nets -quiet -of_objects $port]
  }
  if {$net in {NULL {}}} { return unloaded }
  foreach load [get_pins -quiet -of_objects $net] {
    if {![get_property $load is_hierarchical] && [get_property $load direction] eq "input"} { return switching }
  }
  foreach port [get_ports -quiet -of_objects $net] {
    if {[get_property $port direction] eq "output"} { return switching }
  }
  return unloaded
}

with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set counts {none 0 partial 0 unloaded 0 constant 0 switching 0 unknown 0}
set missing {}
set section ""
foreach line [split $text \n] {
  if {[regexp {Found \d+ unannotated drivers} $line]} {
    set section none
  } elseif {[regexp {Found \d+ partially unannotated drivers} $line]} {
    set section partial
  } elseif {$section ne "" && [string trim $line] ne ""} {
    set name [string trim $line]
    set kind [driver_kind $name]
    dict incr counts $section
    dict incr counts $kind
    if {$kind in {switching unknown}} { lappend missing $name }
  }
}
set limit 0
if {[info exists ::env(FLAT_UNANNOTATED_LIMIT)]} { set limit $::env(FLAT_UNANNOTATED_LIMIT) }
dict with counts {
  puts "$tag: annotation: $drivers drivers, [expr {$drivers - $none - $partial}] annotated in full, $partial in part, $none not at all; of the last two $unloaded have no load, $constant are constant, $switching switch, $unknown not found"
}
foreach name [lrange $missing 0 9] { puts "$tag: unannotated: $name" }
if {[llength $missing] > $limit} {
  fail "[llength $missing] loaded, switching drivers lack parasitics (limit $limit)"
}

# constraints
set ::clock_tree_built 1
read_sdc [input FLAT_SDC]
set_propagated_clock [all_clocks]
if {[info exists flat_load_only]} return

# boundary: the partition's ports alone, the pins of its timing view on the
# top, or the pins of each partition module in the flat case
set boundary {}
switch $level {
  part {
    set clock_ports {}
    foreach clock [all_clocks] { lappend clock_ports {*}[lmap source [get_property $clock sources] { get_full_name $source }] }
    set inputs {}
    foreach port [all_inputs] {
      if {[get_full_name $port] ni $clock_ports} { lappend inputs $port }
    }
    set boundary [list [list -from $inputs] [list -to [all_outputs]]]
  }
  top {
    set boundary [list [list -from $instances] [list -to $instances]]
  }
  flat {
    set pins {}
    foreach instance $instances {
      foreach pin [get_pins [get_full_name $instance]/*] {
        if {![get_property $pin is_clock]} { lappend pins $pin }
      }
    }
    set boundary [list [list -through $pins]]
  }
}

# figures
proc clock_name {clock} {
  if {$clock in {NULL {}}} { return none }
  return [get_name $clock]
}

proc path_ends {side count args} {
  find_timing_paths -path_delay $side -group_path_count $count -endpoint_path_count 1 {*}$args
}

proc report_section {name side queries} {
  set worst {}
  set listed {}
  foreach query $queries {
    foreach end [path_ends $side 5 {*}$query] { lappend listed $end }
    foreach end [path_ends $side 1000000 -slack_max 0 {*}$query] {
      set pin [get_full_name [get_property $end endpoint]]
      set slack [get_property $end slack]
      if {![dict exists $worst $pin] || $slack < [dict get $worst $pin]} { dict set worst $pin $slack }
    }
  }
  set listed [lsort -real -index 0 [lmap end $listed { list [get_property $end slack] $end }]]
  if {![llength $listed]} { fail "$name: no timed paths" }
  set tns [tcl::mathop::+ 0.0 {*}[dict values $worst]]
  puts [format "%s: %s: worst %.3f ns, TNS %.3f ns, %d violating endpoints" \
    $::tag $name [lindex $listed 0 0] $tns [dict size $worst]]
  set seen {}
  foreach item $listed {
    lassign $item slack end
    set endpoint [get_full_name [get_property $end endpoint]]
    if {$endpoint in $seen} continue
    lappend seen $endpoint
    puts [format "%s: %s path %d: slack %.3f ns, %s (%s) to %s (%s)" $::tag $name [llength $seen] $slack \
      [get_full_name [get_property $end startpoint]] [clock_name [get_property $end startpoint_clock]] \
      $endpoint [clock_name [get_property $end endpoint_clock]]]
    if {[llength $seen] == 5} break
  }
  return [list [lindex $listed 0 0] $tns [dict size $worst]]
}

set everything [list {}]
lassign [report_section "all setup" max $everything] setup setup_tns setup_count
lassign [report_section "all hold" min $everything] hold hold_tns hold_count
lassign [report_section "boundary setup" max $boundary] boundary_setup
lassign [report_section "boundary hold" min $boundary] boundary_hold

# the path search must agree with the timer's own totals
foreach {side name tns} [list -max setup $setup_tns -min hold $hold_tns] {
  set timer_tns [sta::total_negative_slack $side]
  if {abs($timer_tns - $tns) > 0.001} {
    fail [format "%s TNS from the paths, %.3f ns, differs from the timer's %.3f ns" $name $tns $timer_tns]
  }
}

# the row of the summary table, which only a run with every section prints
set verdict met
if {$setup < 0 || $hold < 0} { set verdict violated }
set wires extracted
if {$estimate} { set wires estimated }
puts [format "%s: row: %-5s %-4s %8.3f %9.3f %5d %8.3f %9.3f %5d %8.3f %8.3f  %-8s  %s" $tag $mode $corner \
  $setup $setup_tns $setup_count $hold $hold_tns $hold_count $boundary_setup $boundary_hold $verdict $wires]
