include = "signoff/sccc_part.limits.toml"
design = "designs/sccc_part.json"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_2P_512x16_c2_bm_bist.v"]

[[mode]]
name = "func"
sdc = ["constraints/sccc_part.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/sccc_part.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sccc_part.sdc"]

[[timing.port]]
name = "part_id*"
input_ns = [0.1, 0.1]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "*"
modes = ["func", "bist"]
input_ns = [0.1, 4.4665]
output_ns = [0.0, 4.4665]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.1, 25.3]
output_ns = [0.0, 25.3]
driver = "sg13g2_buf_4"
load_ff = 10

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps in scan flip-flops after the floorplan and stitches two chains by location after global placement"
