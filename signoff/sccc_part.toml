include = "signoff/sccc_part_setup.toml"

# final = "6_final" for the layout before the ECO round
[vars]
final = "eco_final"

[files]
synth = "build/flow_part/synth/sccc_part.v"
def = "build/flow_part/stages/$final.def"
gds = "build/flow_part/stages/$final.gds"

# the version field at the partition's own ports, which the ring cannot reach
[[extra_bench]]
top = "sccc_part_regs_tb"
files = ["tb/part/sccc_part_regs_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+version=0002"]
