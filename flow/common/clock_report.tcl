# the level, loaded and constrained as for flat timing
set flat_load_only 1
source [file join [file dirname [info script]] flat_timing.tcl]
set tag "clock $level $corner"
if {$estimate} { append tag " estimate" }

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

# skew is the spread of the late arrivals, window the latest late against
# the earliest early arrival, OCV derates included
proc report_group {clock name times} {
  lassign [spread $times] early_min early_max late_min late_max
  dict set ::insertion [get_name $clock] $name [list $early_min $late_max]
  puts [format "%s: %s %s: %d sinks, early %.3f to %.3f ns, late %.3f to %.3f ns, skew %.3f ns, window %.3f ns" \
    $::tag [get_name $clock] $name [llength $times] $early_min $early_max $late_min $late_max \
    [expr {$late_max - $late_min}] [expr {$late_max - $early_min}]]
}

# a clock tree path table of the partition's timing view at a slew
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
      if {[get_property $instance ref_name] eq "sccc_part"} {
        set group "[get_full_name $instance] view"
      } elseif {$level eq "flat" && [regexp {^(u_part[^/]*)/} [get_full_name $pin] -> owner]} {
        set group "$owner $group"
        dict lappend inside $owner $times
      } elseif {$level eq "part"} {
        dict lappend inside sccc_part $times
      }
      dict lappend groups $group $times
    }
  }
  if {![dict size $groups]} continue
  incr reported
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

# insertion that the view foretells: the arrival at its clock pin plus its
# clock tree path tables at the slew there. On the partition alone the clock
# pin stands for the loads of the clock port, behind its driving cell, which
# the view leaves out.
set view_lib ""
if {$level eq "part" && [info exists ::env(CLOCK_VIEW_LIB)]} { set view_lib [input CLOCK_VIEW_LIB] }
if {$level eq "top"} { set view_lib [get_property [get_lib_cells -of_objects [lindex $instances 0]] filename] }
set entries {}
switch $level {
  part {
    foreach clock [all_clocks] {
      foreach source [get_property $clock sources] {
        foreach load [get_pins -of_objects [get_nets -of_objects $source]] {
          if {[get_property $load direction] eq "input"} {
            lappend entries [list sccc_part $clock [get_name $source] $load]
          }
        }
      }
    }
  }
  top {
    foreach instance $instances {
      foreach pin [get_pins [get_full_name $instance]/*] {
        if {![get_property $pin is_register_clock]} continue
        foreach clock [get_property $pin clocks] {
          lappend entries [list [get_full_name $instance] $clock [get_property [get_property $pin liberty_port] name] $pin]
        }
      }
    }
  }
}
set foretold {}
foreach entry $entries {
  lassign $entry owner clock port pin
  set times [arrival $pin $clock rise]
  if {![llength $times]} { fail "[get_full_name $pin] has no arrival of [get_name $clock]" }
  dict lappend foretold "$owner [get_name $clock] $port" [concat $times \
    [get_property $pin slew_min_rise] [get_property $pin slew_max_rise]]
}
dict for {key values} $foretold {
  lassign $key owner clock port
  set early [tcl::mathfunc::min {*}[lmap value $values { lindex $value 0 }]]
  set late [tcl::mathfunc::max {*}[lmap value $values { lindex $value 1 }]]
  set slew_early [tcl::mathfunc::min {*}[lmap value $values { lindex $value 2 }]]
  set slew_late [tcl::mathfunc::max {*}[lmap value $values { lindex $value 3 }]]
  set tree_early [view_tree_path $view_lib $port min_clock_tree_path $slew_early]
  set tree_late [view_tree_path $view_lib $port max_clock_tree_path $slew_late]
  set view_early [expr {$early + $tree_early}]
  set view_late [expr {$late + $tree_late}]
  puts [format "%s: %s %s view: %s at %.3f / %.3f ns, slew %.3f ns, tree %.3f / %.3f ns, insertion %.3f / %.3f ns" \
    $tag $clock $owner $port $early $late $slew_late $tree_early $tree_late $view_early $view_late]
  if {$level eq "part"} {
    lassign [dict get $insertion $clock "sccc_part sinks"] measured_early measured_late
    puts [format "%s: %s sccc_part measured against view: early %.3f against %.3f ns (%+.3f), late %.3f against %.3f ns (%+.3f)" \
      $tag $clock $measured_early $view_early [expr {$measured_early - $view_early}] \
      $measured_late $view_late [expr {$measured_late - $view_late}]]
  }
}

# the flat partitions against the view, from the report of the top alone at
# the same corner
if {$level eq "flat" && [info exists ::env(CLOCK_TOP_REPORT)]} {
  set channel [open [input CLOCK_TOP_REPORT]]
  set text [read $channel]
  close $channel
  set compared 0
  foreach line [split $text \n] {
    if {![regexp {^clock top (\S+)[^:]*: (\S+) (\S+) view: .* insertion (\S+) / (\S+) ns$} $line -> at clock owner early late]} continue
    if {$at ne $corner} { fail "[file tail $::env(CLOCK_TOP_REPORT)] holds the $at corner" }
    if {![dict exists $insertion $clock "$owner sinks"]} { fail "$owner has no sinks of $clock in the flat netlist" }
    lassign [dict get $insertion $clock "$owner sinks"] flat_early flat_late
    puts [format "%s: %s %s flat against view: early %.3f against %.3f ns (%+.3f), late %.3f against %.3f ns (%+.3f)" \
      $tag $clock $owner $flat_early $early [expr {$flat_early - $early}] $flat_late $late [expr {$flat_late - $late}]]
    incr compared
  }
  if {$compared != [llength $instances]} { fail "the top's report compares $compared of [llength $instances] partition instances" }
}
puts "$tag: done"
