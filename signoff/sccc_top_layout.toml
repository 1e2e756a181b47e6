include = "signoff/sccc_top_setup.toml"

# release 1.1's partition and layout
[[macro]]
name = "sccc_part"
lef = "build/flow_part/views/sccc_part.lef"
gds = "build/flow_part/stages/eco_final.gds"
# proven by the partition's own run, whose drc and lvs passed on this same GDS
report = "build/signoff/sccc_part/report.json"
lib = { slow = "build/flow_part/views/sccc_part_slow.lib", typical = "build/flow_part/views/sccc_part_typ.lib", fast = "build/flow_part/views/sccc_part_fast.lib" }

# layout = "6_final" for the layout before the ECO round
[vars]
layout = "eco_final"

[files]
synth = "build/flow_part/synth_top/sccc_top.v"
def = "build/flow_top/placed/$layout.def"
gds = "build/flow_top/placed/merged_$layout.gds"
