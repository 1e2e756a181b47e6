include = "signoff/sccc_part_setup.toml"

# final = "6_final" for the layout before the ECO round
[vars]
final = "eco_final"

[files]
synth = "build/flow_part/synth/sccc_part.v"
def = "build/flow_part/stages/$final.def"
gds = "build/flow_part/stages/$final.gds"
