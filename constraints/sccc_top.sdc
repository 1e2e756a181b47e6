# mode comes from sign-off (SIGNOFF_MODE) or the flow (SDC_MODE); the flow times
# func with test_mode and scan_en left free, so shift paths get hold repair too,
# and synthesis (synth) reads the flow's setting but for the resets
set mode flow
if {[info exists ::env(SDC_MODE)]} { set mode $::env(SDC_MODE) }
if {[info exists ::SIGNOFF_MODE]} { set mode $::SIGNOFF_MODE }
if {[info commands at_mean_arrival] eq ""} { source $::env(SIGNOFF_SDC_HELPER) }
set core_period 8.333

# clk
set period $core_period
if {$mode eq "shift"} { set period 50.0 }
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# ring_clk
create_clock -name ring_clk -period 50.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.25 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ring_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# mode
# func and bist share one setting: the BIST engines run on clk and their
# paths to the macros' BIST pins are timed in both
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

# crossings between clk and ring_clk
# the ring node and the register file hand over a four-phase request and
# acknowledge through two-flop synchronizers, and the bundles load only while
# both flags are low, so every crossing path is bounded to one core period
# instead of being timed between the unrelated clocks
set_max_delay -ignore_clock_latency $core_period -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk] -to [get_clocks ring_clk]
# the same paths have no hold relation: the synchronizers take any arrival
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# resets
# both resets assert asynchronously and are released through reset
# synchronizers, so the ports keep a bound of one core period and no hold check.
# Synthesis times them as inputs of their own clock instead: it leaves every
# enable behind a clear that has no plain timing as a multiplexer, and the test
# bypass of the synchronizers makes that nearly every enable of the top
if {$mode eq "synth"} {
  set_input_delay -clock clk [expr {0.5 * $core_period}] [get_ports rst_n]
  set_input_delay -clock ring_clk [expr {0.5 * $core_period}] [get_ports ring_rst_n]
} else {
  set_max_delay -ignore_clock_latency $core_period -from [get_ports {rst_n ring_rst_n}]
  set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
}
# in shift the core reset bypasses its synchronizer and reaches the partitions' rst_n
# pins, which have no check in their timing views; the same bound ends there
if {$mode eq "shift"} {
  set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_n] -to [get_pins u_part*/rst_n]
}

# port environment
set driven [get_ports {clk ring_clk rst_n ring_rst_n llr_tdata* llr_tvalid llr_tlast dec_tready ring_in_* test_mode scan_en scan_in*}]
if {![info exists ::env(SDC_FOR_VIEWS)]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X $driven
}
set_load 0.010 [get_ports {llr_tready dec_* scan_out*}]
set_load 0.020 [get_ports ring_out_*]

# LLR stream: the demodulator abuts the notch
set core_arrival [at_mean_arrival clk]
set_input_delay {*}$core_arrival -max 3.3 [get_ports {llr_tdata* llr_tvalid llr_tlast}]
set_input_delay {*}$core_arrival -min 0.1 [get_ports {llr_tdata* llr_tvalid llr_tlast}]
set_output_delay {*}$core_arrival -max 3.75 [get_ports llr_tready]
set_output_delay {*}$core_arrival -min 0.0 [get_ports llr_tready]

# decision stream
set_output_delay {*}$core_arrival -max 3.75 [get_ports {dec_tdata* dec_tvalid dec_tlast}]
set_output_delay {*}$core_arrival -min 0.0 [get_ports {dec_tdata* dec_tvalid dec_tlast}]
set_input_delay {*}$core_arrival -max 3.75 [get_ports dec_tready]
set_input_delay {*}$core_arrival -min 0.1 [get_ports dec_tready]

# scan
set scan_budget [expr {0.5 * $period}]
set_input_delay {*}$core_arrival -max $scan_budget [get_ports {test_mode scan_en scan_in*}]
set_input_delay {*}$core_arrival -min 0.1 [get_ports {test_mode scan_en scan_in*}]
set_output_delay {*}$core_arrival -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$core_arrival -min 0.0 [get_ports scan_out*]

# ring
set ring_arrival [at_mean_arrival ring_clk]
set_input_delay {*}$ring_arrival -max 25.0 [get_ports ring_in_*]
set_input_delay {*}$ring_arrival -min 0.1 [get_ports ring_in_*]
set_output_delay {*}$ring_arrival -max 25.0 [get_ports ring_out_*]
set_output_delay {*}$ring_arrival -min 0.0 [get_ports ring_out_*]
