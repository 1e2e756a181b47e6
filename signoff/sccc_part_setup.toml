include = "signoff/sccc_part.limits.toml"
design = "designs/sccc_part.json"

# the top joins the partition's TopMetal1 straps at their ends: one point
# on each strap's centre line, 2 um in from either end
[power]
# whole frames of continuous decoding: from the first beat of frame 2 to the first beat of the
# last frame, each taken as the frame before starts, so one frame decodes while the next loads
from_ns = "power_from_ns"
to_ns = "power_to_ns"
sources.VDD = [["TopMetal1", 75.24, 5.56], ["TopMetal1", 75.24, 1022.60], ["TopMetal1", 175.56, 5.56], ["TopMetal1", 175.56, 1022.60], ["TopMetal1", 275.88, 5.56], ["TopMetal1", 275.88, 1022.60], ["TopMetal1", 376.20, 5.56], ["TopMetal1", 376.20, 1022.60], ["TopMetal1", 476.52, 5.56], ["TopMetal1", 476.52, 1022.60], ["TopMetal1", 576.84, 5.56], ["TopMetal1", 576.84, 1022.60], ["TopMetal1", 677.16, 5.56], ["TopMetal1", 677.16, 1022.60], ["TopMetal1", 777.48, 5.56], ["TopMetal1", 777.48, 1022.60], ["TopMetal1", 877.80, 5.56], ["TopMetal1", 877.80, 1022.60], ["TopMetal1", 978.12, 5.56], ["TopMetal1", 978.12, 1022.60]]
sources.VSS = [["TopMetal1", 25.08, 5.56], ["TopMetal1", 25.08, 1023.01], ["TopMetal1", 125.40, 5.56], ["TopMetal1", 125.40, 1023.01], ["TopMetal1", 225.72, 5.56], ["TopMetal1", 225.72, 1023.01], ["TopMetal1", 326.04, 5.56], ["TopMetal1", 326.04, 1023.01], ["TopMetal1", 426.36, 5.56], ["TopMetal1", 426.36, 1023.01], ["TopMetal1", 526.68, 5.56], ["TopMetal1", 526.68, 1023.01], ["TopMetal1", 627.00, 5.56], ["TopMetal1", 627.00, 1023.01], ["TopMetal1", 727.32, 5.56], ["TopMetal1", 727.32, 1023.01], ["TopMetal1", 827.64, 5.15], ["TopMetal1", 827.64, 1023.01], ["TopMetal1", 927.96, 5.15], ["TopMetal1", 927.96, 1023.01], ["TopMetal1", 1028.28, 5.15], ["TopMetal1", 1028.28, 1023.01]]

[[mode]]
name = "func"
sdc = ["constraints/sccc_part.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/sccc_part.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sccc_part.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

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

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_2P_512x16_c2_bm_bist.v"]

[[inserted]]
hold = { scan_en = 0, "sg13g2_slgcp_1/SCE" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps in scan flip-flops after the floorplan and stitches two chains by location after global placement, and joins the test enable of every clock gate that synthesis added to that of the run gate"

[[allow]]
what = "unread_input"
names = ["cfg_data[6]", "cfg_data[7]", "otr_raddr"]
reason = "ports of the partition's interface that it does not need. A register request comes in chunks of 8 bits, the first of which holds the write flag, the address and bit 0 of the write data (BIST start), the only request bits the partition reads, so data bits 6 and 7 are never read. An outer read response is placed by its tag, and its address is only checked by an assertion in simulation"
