# the level, loaded and constrained as for flat timing, or with CLOCK_VIEWS=1
# as its timing view is written: without driving cells
set views [expr {[info exists ::env(CLOCK_VIEWS)] && $::env(CLOCK_VIEWS) eq "1"}]
if {$views} { set ::env(SDC_FOR_VIEWS) 1 }
set flat_load_only 1
source [file join [file dirname [info script]] flat_timing.tcl]
set tag "clock $level $corner"
if {$estimate} { append tag " estimate" }
if {$views} {
  append tag " views"
  if {$level eq "top"} { fail "CLOCK_VIEWS compares the partition alone or the flat top with its own view" }
}
if {![info exists ::env(CLOCK_VIEW_LIMIT)] || ![string is double -strict $::env(CLOCK_VIEW_LIMIT)]} {
  fail "CLOCK_VIEW_LIMIT must give the allowed difference between view and layout in ns"
}
set limit $::env(CLOCK_VIEW_LIMIT)

# early and late arrival of the clock edge at a pin, less the edge time. A
# sink behind an inverter sees the other transition.
proc arrival {pin clock edge} {
  with_output_to_variable text { report_arrival -digits 5 $pin }
  set mark [expr {$edge eq "rise" ? "^" : "v"}]
  set at [string first "([get_name $clock] $mark) " $text]
  if {$at < 0} { return {} }
  set line [lindex [split [string range $text $at end] \n] 0]
  if {![regexp {r (\S+):(\S+) f (\S+):(\S+)} $line -> rise_early rise_late fall_early fall_late]} { return {} }
  set offset [sta::time_sta_ui [lindex [$clock waveform] [expr {$edge eq "rise" ? 0 : 1}]]]
  foreach {early late} [list $rise_early $rise_late $fall_early $fall_late] {
    if {[string is double -strict $early] && [string is double -strict $late]} {
      return [list [expr {$early - $offset}] [expr {$late - $offset}]]
    }
  }
  return {}
}

proc spread {times} {
  set early [lmap pair $times { lindex $pair 0 }]
  set late [lmap pair $times { lindex $pair 1 }]
  list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early] \
    [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late]
}

# earliest early and latest late arrival over sinks given as pin and edge
proc extent {clock sinks} {
  set times {}
  foreach sink $sinks {
    lassign $sink pin edge
    set pair [arrival $pin $clock $edge]
    if {![llength $pair]} { fail "[get_full_name $pin] has no arrival of [get_name $clock]" }
    lappend times $pair
  }
  lassign [spread $times] early_min - - late_max
  list $early_min $late_max
}

# skew is the spread of the late arrivals, window the latest late against
# the earliest early arrival, OCV derates included
proc report_group {clock name times} {
  lassign [spread $times] early_min early_max late_min late_max
  puts [format "%s: %s %s: %d sinks, early %.3f to %.3f ns, late %.3f to %.3f ns, skew %.3f ns, window %.3f ns" \
    $::tag [get_name $clock] $name [llength $times] $early_min $early_max $late_min $late_max \
    [expr {$late_max - $late_min}] [expr {$late_max - $early_min}]]
}

# a clock tree path table of a timing view at a slew
proc view_tree_path {file pin kind slew} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} { set start [string first "pin($pin)" $text] }
  if {$start < 0} { fail "[file tail $file] has no pin $pin" }
  set end [string first "\n    pin(" $text $start+1]
  if {$end < 0} { set end [string length $text] }
  set body [string range $text $start $end]
  set at [string first "timing_type : $kind;" $body]
  if {$at < 0 || ![regexp -start $at {cell_rise\((\w+)\)[^"]*values\("([^"]*)"\)} $body -> template values]} {
    fail "[file tail $file]: pin $pin has no $kind table"
  }
  set values [split $values ,]
  if {$template eq "scalar"} { return [lindex $values 0] }
  set pattern [string map [list NAME $template] {lu_table_template\(NAME\)[^"]*index_1\("([^"]*)"\)}]
  if {![regexp $pattern $text -> index]} { fail "[file tail $file]: template $template has no index" }
  set index [split $index ,]
  set last [expr {[llength $index] - 2}]
  for {set i 0} {$i < $last && $slew > [lindex $index $i+1]} {incr i} {}
  lassign [lrange $index $i $i+1] x0 x1
  lassign [lrange $values $i $i+1] y0 y1
  expr {$y0 + ($slew - $x0) * ($y1 - $y0) / ($x1 - $x0)}
}

# sinks by group: the top's own registers and macros, each partition's own
# in the flat case, and the clock pins of the partition's timing view
set reported 0
set sinks {}
foreach clock [all_clocks] {
  set groups {}
  set inside {}
  foreach edge {rise fall} {
    foreach pin [all_registers -${edge}_clock $clock -edge_triggered -clock_pins] {
      set times [arrival $pin $clock $edge]
      if {![llength $times]} { fail "[get_full_name $pin] has no arrival of [get_name $clock]" }
      set instance [get_cells -of_objects $pin]
      set group registers
      if {[get_property $instance is_macro] || [get_property $instance is_memory]} { set group macros }
      set owner ""
      if {[get_property $instance ref_name] eq "sccc_part"} {
        set group "[get_full_name $instance] view"
      } elseif {$level eq "flat" && [regexp {^(u_part[^/]*)/} [get_full_name $pin] -> owner]} {
        set group "$owner $group"
      } elseif {$level eq "part"} {
        set owner sccc_part
      }
      dict lappend groups $group $times
      if {$owner ne ""} {
        dict lappend inside $owner $times
        dict lappend sinks "[get_name $clock] $owner" [list $pin $edge]
      }
      if {![string match "* view" $group]} { dict lappend sinks "[get_name $clock] all" [list $pin $edge] }
    }
  }
  if {![dict size $groups]} continue
  incr reported
  if {$views} continue
  set registers {}
  foreach name [lsort [dict keys $groups]] {
    report_group $clock $name [dict get $groups $name]
    if {[string match *registers $name]} { lappend registers {*}[dict get $groups $name] }
  }
  if {$level eq "flat"} { report_group $clock "all registers" $registers }
  dict for {owner times} $inside { report_group $clock "$owner sinks" $times }

  # the timer's own figure, between launch and capture of checked paths
  with_output_to_variable text { report_clock_skew -clock $clock -digits 3 }
  set skew none
  regexp {(-?[\d.]+) setup skew} $text -> skew
  puts "$tag: [get_name $clock] report_clock_skew setup $skew ns"
}
if {!$reported} { fail "no clock reaches a register" }

# the slews that a clock port's driving cell gives, for the session without it
if {!$views} {
  foreach clock [all_clocks] {
    foreach port [get_property $clock sources] {
      puts [format "%s: %s port %s: slew %.4f / %.4f ns" $tag [get_name $clock] [get_full_name $port] \
        [get_property $port slew_min_rise] [get_property $port slew_max_rise]]
    }
  }
}

# views against the layout
# The clock tree path tables of a view written by write_timing_model leave
# the derates out, so both sides are compared with the derates unset. A
# view's insertion is the arrival at its clock pin plus the tables at the
# slew there.
unset_timing_derate

proc foretell {file port early late slew} {
  set tree_early [view_tree_path $file $port min_clock_tree_path $slew]
  set tree_late [view_tree_path $file $port max_clock_tree_path $slew]
  list $tree_early $tree_late [expr {$early + $tree_early}] [expr {$late + $tree_late}]
}

set misses {}
proc compare {name measured foretold} {
  lassign $measured early late
  lassign $foretold view_early view_late
  set early_gap [expr {$early - $view_early}]
  set late_gap [expr {$late - $view_late}]
  set verdict within
  if {abs($early_gap) > $::limit || abs($late_gap) > $::limit} {
    set verdict beyond
    lappend ::misses $name
  }
  puts [format "%s: %s against view: early %.3f against %.3f ns (%+.3f), late %.3f against %.3f ns (%+.3f), %s %.3f ns" \
    $::tag $name $early $view_early $early_gap $late $view_late $late_gap $verdict $::limit]
}

# the level's own view: each clock port at the slew its driver gave in the
# session with sign-off's constraints, against every sink
if {$views} {
  set view_lib [input [expr {$level eq "part" ? "CLOCK_VIEW_LIB" : "CLOCK_TOP_LIB"}]]
  set channel [open [input CLOCK_PORT_REPORT]]
  set text [read $channel]
  close $channel
  set design [expr {$level eq "part" ? "sccc_part" : "sccc_top"}]
  foreach clock [all_clocks] {
    if {![dict exists $sinks "[get_name $clock] all"]} continue
    foreach port [get_property $clock sources] {
      set name [get_full_name $port]
      if {![regexp -line "^clock $level $corner\[^:\]*: [get_name $clock] port $name: slew (\\S+) / (\\S+) ns\$" $text -> slew_early slew_late]} {
        fail "[file tail $::env(CLOCK_PORT_REPORT)] gives no slew of port $name at the $corner corner"
      }
      set_input_transition -min $slew_early $port
      set_input_transition -max $slew_late $port
    }
  }
  foreach clock [all_clocks] {
    if {![dict exists $sinks "[get_name $clock] all"]} continue
    set measured [extent $clock [dict get $sinks "[get_name $clock] all"]]
    foreach port [get_property $clock sources] {
      lassign [arrival $port $clock rise] early late
      lassign [foretell $view_lib [get_full_name $port] $early $late [get_property $port slew_max_rise]] \
        tree_early tree_late view_early view_late
      puts [format "%s: %s %s view: %s at %.3f / %.3f ns, slew %.3f ns, tree %.3f / %.3f ns, insertion %.3f / %.3f ns" \
        $tag [get_name $clock] $design [get_full_name $port] $early $late [get_property $port slew_max_rise] \
        $tree_early $tree_late $view_early $view_late]
      compare "[get_name $clock] $design" $measured [list $view_early $view_late]
    }
  }
}

# the partitions' views as the top times them, and the flat partitions
# against them
if {!$views && $level eq "top"} {
  foreach instance $instances {
    set view_lib [get_property [get_lib_cells -of_objects $instance] filename]
    foreach pin [get_pins [get_full_name $instance]/*] {
      if {![get_property $pin is_register_clock]} continue
      set port [get_property [get_property $pin liberty_port] name]
      foreach clock [get_property $pin clocks] {
        set times [arrival $pin $clock rise]
        if {![llength $times]} { fail "[get_full_name $pin] has no arrival of [get_name $clock]" }
        lassign $times early late
        lassign [foretell $view_lib $port $early $late [get_property $pin slew_max_rise]] tree_early tree_late view_early view_late
        puts [format "%s: %s %s view: %s at %.3f / %.3f ns, slew %.3f ns, tree %.3f / %.3f ns, insertion %.3f / %.3f ns" \
          $tag [get_name $clock] [get_full_name $instance] $port $early $late [get_property $pin slew_max_rise] \
          $tree_early $tree_late $view_early $view_late]
      }
    }
  }
}
if {!$views && $level eq "flat" && [info exists ::env(CLOCK_TOP_REPORT)]} {
  set channel [open [input CLOCK_TOP_REPORT]]
  set text [read $channel]
  close $channel
  set compared 0
  foreach line [split $text \n] {
    if {![regexp {^clock top (\S+)[^:]*: (\S+) (\S+) view: .* insertion (\S+) / (\S+) ns$} $line -> at clock owner early late]} continue
    if {$at ne $corner} { fail "[file tail $::env(CLOCK_TOP_REPORT)] holds the $at corner" }
    if {![dict exists $sinks "$clock $owner"]} { fail "$owner has no sinks of $clock in the flat netlist" }
    compare "$clock $owner" [extent [get_clocks $clock] [dict get $sinks "$clock $owner"]] [list $early $late]
    incr compared
  }
  if {$compared != [llength $instances]} { fail "the top's report compares $compared of [llength $instances] partition instances" }
}
if {[llength $misses]} { fail "[join $misses {, }]: view and layout differ by more than $limit ns" }
puts "$tag: done"
