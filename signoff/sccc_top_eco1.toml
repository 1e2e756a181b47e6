include = "signoff/sccc_top_setup.toml"
name = "sccc_top-eco1"

# ECO 1 (release 1.2), run in the patched copy of the project that make eco-src writes, on the
# ECO'd partition and top
[[macro]]
name = "sccc_part"
lef = "build/flow_part/views_eco1/sccc_part.lef"
gds = "build/flow_part/stages/eco1_final.gds"
# proven by the partition's own ECO run, whose drc and lvs passed on this same GDS
report = "build/signoff/sccc_part-eco1/report.json"
lib = { slow = "build/flow_part/views_eco1/sccc_part_slow.lib", typical = "build/flow_part/views_eco1/sccc_part_typ.lib", fast = "build/flow_part/views_eco1/sccc_part_fast.lib" }

[files]
synth = "build/eco_synth/flow_part/synth_top/sccc_top.v"
def = "build/flow_top/placed/eco1_final.def"
gds = "build/flow_top/placed/merged_eco1_final.gds"

[frozen]
start = "build/flow_top/placed/eco_final.def"
keep = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]
# The layers named stay as they are. The ECO may change Metal1 to Metal5 and Via1 to Via4 with
# their fill, and everything else is held by base_layers.
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "metal-only ECO on release 1.1's routed, filled top: three spare cells and five existing inverters reconnected for ID and the CTRL reset values, no cell added, removed or moved"

[decks]
extra_rules = false
