set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out
set_thread_count $::env(SYNTH_THREADS)

# libraries: the cells' slow view first, it sets the units
foreach lib $::env(SYNTH_LIBS) { read_liberty $lib }
read_lef $::env(SYNTH_TECH_LEF)
set_dont_use $::env(SYNTH_DONT_USE)

# sources; a hardened partition stays an instance of its own view
set boxes {}
foreach box $::env(SYNTH_BLACKBOXES) { lappend boxes -blackbox $box }
read_rtl -top $top -no_translate_off {*}$boxes {*}$::env(SYNTH_FILES)

# registers stay as written, by name and polarity, so that the sign-off rtl
# check and the equivalence check can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir [file dirname $::env(SIGNOFF_SDC_HELPER)] $::env(SYNTH_SDC)

# clock gates of the wrappers stay, also where their enable is constant
set registers [lmap cell [all_registers -cells] { get_full_name $cell }]
set gates {}
foreach cell [get_cells -hierarchical *] {
  if {[get_full_name $cell] in $registers || [get_property $cell is_hierarchical]} continue
  if {[get_property $cell ref_name] eq $::env(SYNTH_CLOCK_GATE)} {
    lappend gates $cell
  }
}
if {[llength $gates]} { set_dont_touch $gates }

# enables shared by at least SYNTH_CLOCK_GATE_MIN_BITS registers become kit
# clock gates; a late enable keeps its multiplexer. The gate is barred from
# logic mapping and repair, so it is freed here alone.
unset_dont_use $::env(SYNTH_CLOCK_GATE)
set_clock_gating -cells $::env(SYNTH_CLOCK_GATE) -min_bits $::env(SYNTH_CLOCK_GATE_MIN_BITS) \
  -max_bits $::env(SYNTH_CLOCK_GATE_MAX_BITS)

synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_design_area > $out/area.txt
write_netlist $out/$top.v
write_register_record $out/registers.tsv
write_hints $out/hints
