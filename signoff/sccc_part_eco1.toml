include = "signoff/sccc_part_setup.toml"
name = "sccc_part-eco1"

# ECO 1 (release 1.2), run in the patched copy of the project that make eco-src writes, so
# that the design, the bench and the resynthesised netlist are the revised ones
[files]
synth = "build/eco_synth/flow_part/synth/sccc_part.v"
def = "build/flow_part/stages/eco1_final.def"
gds = "build/flow_part/stages/eco1_final.gds"

[frozen]
start = "build/flow_part/stages/eco_final.def"
keep = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]
# The layers named stay as they are. The ECO may change Metal1 to Metal5 and Via1 to Via4 with
# their fill, and everything else is held by base_layers.
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "metal-only ECO on release 1.1's routed, filled partition: two spare multiplexers reconnected for the version field, no cell added, removed or moved"

# the version field at the partition's own ports, which the ring cannot reach
[[extra_bench]]
top = "sccc_part_regs_tb"
files = ["tb/part/sccc_part_regs_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+version=0002"]
