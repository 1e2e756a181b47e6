include = "signoff/sccc_top.limits.toml"
design = "design.json"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_2P_512x16_c2_bm_bist.v"]

[[mode]]
name = "func"
sdc = ["constraints/sccc_top.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/sccc_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sccc_top.sdc"]

[[macro]]
name = "sccc_part"
lef = "build/flow_part/views/sccc_part.lef"
lib = { slow = "build/flow_part/views/sccc_part_slow.lib", typical = "build/flow_part/views/sccc_part_typ.lib", fast = "build/flow_part/views/sccc_part_fast.lib" }

[[timing.port]]
name = "*"
modes = ["func", "bist"]
input_ns = [0.1, 4.1665]
output_ns = [0.0, 4.1665]
driver = "sg13g2_buf_4"
load_ff = 10
optional = true

[[timing.port]]
name = "llr_*"
modes = ["shift"]
input_ns = [0.1, 3.3]
output_ns = [0.0, 3.75]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "dec_*"
modes = ["shift"]
input_ns = [0.1, 3.75]
output_ns = [0.0, 3.75]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.1, 25.0]
output_ns = [0.0, 25.0]
driver = "sg13g2_buf_4"
load_ff = 10
