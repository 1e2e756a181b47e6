# mode comes from sign-off (SIGNOFF_MODE) or the flow (SDC_MODE); the flow times
# func with test_mode and scan_en left free, so shift paths get hold repair too
set mode flow
if {[info exists ::env(SDC_MODE)]} { set mode $::env(SDC_MODE) }
if {[info exists ::SIGNOFF_MODE]} { set mode $::SIGNOFF_MODE }
if {[info commands at_mean_arrival] eq ""} { source $::env(SIGNOFF_SDC_HELPER) }

# clk
set period 8.333
if {$mode eq "shift"} { set period 50.0 }
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# mode
# func and bist share one setting: the BIST engine runs on clk and its paths
# to the macros' BIST pins are timed in both
switch $mode {
  func -
  bist {
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
  }
  shift {
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 1 [get_ports scan_en]
  }
}

# port environment
set data_inputs {}
foreach port [all_inputs] {
  if {[get_name $port] ne "clk" && ![string match part_id* [get_name $port]]} { lappend data_inputs $port }
}
if {![info exists ::env(SDC_FOR_VIEWS)]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]

# partition ports
# every port is registered inside the partition, so the partition keeps half
# the period less 0.3 ns for its side and the top gets the rest
set inside [expr {0.5 * $period - 0.3}]
set outside [expr {$period - $inside}]
set arrival [at_mean_arrival clk]
set_input_delay {*}$arrival -max $outside $data_inputs
set_input_delay {*}$arrival -min 0.1 $data_inputs
set_output_delay {*}$arrival -max $outside [all_outputs]
set_output_delay {*}$arrival -min 0.0 [all_outputs]

# part_id is tied at the top: it is settled a tie cell's delay after any edge
set_input_delay {*}$arrival 0.1 [get_ports part_id*]
