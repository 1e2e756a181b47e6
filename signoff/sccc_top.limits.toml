kind = "block"
kit = "ihp-sg13g2"
cells = 28000

[timing]
max_delay_ns = 8.333

[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "ring_clk"
modes = ["func", "bist", "shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.25]

[[timing.port]]
name = "llr_*"
modes = ["func", "bist"]
input_ns = [0.1, 3.3]
output_ns = [0.0, 3.75]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "dec_*"
modes = ["func", "bist"]
input_ns = [0.1, 3.75]
output_ns = [0.0, 3.75]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "ring_in*"
modes = ["func", "bist"]
input_ns = [0.1, 25.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "ring_out*"
modes = ["func", "bist"]
output_ns = [0.0, 25.0]
driver = "sg13g2_buf_4"
load_ff = 20

[limits]
ir_drop_pct = 1.25

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

[decks]
density = true

[[goal]]
figure = "bench_frame_cycles"
max = 5400

[[goal]]
figure = "die_area_um2"
max = 9850000

[[goal]]
figure = "power_mw"
max = 198
