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

[[inserted]]
hold = { scan_en = 0, "sg13g2_slgcp_1/SCE" = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "the layout flow swaps in scan flip-flops after the floorplan and stitches eight chains by location after global placement, each through one partition chain, and joins the test enable of every clock gate that synthesis added to that of the run gate"

[[allow]]
what = "latch"
names = ["scan_lockup_7_clk", "scan_lockup_7_ring_clk"]
reason = "lockup latches where the last scan chain passes from clk to ring_clk and back"

# The chip grid's taps, the top's only sources: six per rail on the ring's outer sides, one of them
# where the band meets the left edge, at the band's middle height. The bottom taps stand under the partitions' straps, one under
# u_part2 below the band's worst point (record top_ir-3). Each partition counts with its own run's
# power.
[power]
# whole frames of continuous decoding: from the first beat of frame 2 to the first beat of the
# last frame, each taken as the frame before starts, so one frame decodes while the next loads
from_ns = "power_from_ns"
to_ns = "power_to_ns"
sources.VDD = [["TopMetal1", 1332.74, 19.04], ["TopMetal1", 1947.24, 19.04], ["TopMetal1", 3050.74, 19.04], ["TopMetal1", 1032.74, 2570.26], ["TopMetal1", 1632.74, 2570.26], ["TopMetal1", 17.24, 1294.65]]
sources.VSS = [["TopMetal1", 778.24, 51.04], ["TopMetal1", 1278.24, 51.04], ["TopMetal1", 1997.4, 51.04], ["TopMetal1", 2978.24, 50.54], ["TopMetal1", 1701.94, 2538.76], ["TopMetal1", 49.24, 1294.65]]

# crossings between the core clock and the ring clock
[[crossing]]
scheme = "synchroniser"
from = ["u_regfile.ack", "u_regfile.core_alive", "u_ring_node.req"]
reason = "four-phase request and acknowledge between the ring node and the register file, and the core's out-of-reset flag, each through two stages into the other clock"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset.stage"]
reason = "the ring reset is asserted asynchronously and released through two ring-clock stages"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stage"]
reason = "the core reset is asserted asynchronously and released through two core-clock stages"

[[crossing]]
scheme = "qualified"
from = ["u_regfile.rsp_rdata", "u_regfile.rsp_status", "u_ring_node.req_addr", "u_ring_node.req_wdata", "u_ring_node.req_write"]
reason = "request fields are held from before req rises until ack is seen, and response fields from before ack rises until req falls; each side loads them only on its synchronised handshake"
