kind = "block"
kit = "ihp-sg13g2"

# planned size about 31,000 cells; ceiling at twice that, since synthesis settings alone move the count by half
cells = 62000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# functional clocks
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["axi_clk"]
modes = ["func"]
period_ns = 16.666
uncertainty_ns = [0.05, 0.25]

# scan test clock on both clock ports
[[timing.clock]]
name = ["clk", "axi_clk"]
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# framer key links, far from the block in both directions
[[timing.port]]
name = ["key*"]
modes = ["func"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]

# queue manager descriptor link
[[timing.port]]
name = ["desc_*"]
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]

# AXI4-Lite, against axi_clk
[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.0, 7.5]
output_ns = [0.0, 7.5]

# tester timing, a quarter of the 40 ns test period
[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["clk", "axi_clk"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 15.0

# one lookup per cycle with no updates posted
[[goal]]
figure = "bench_peak_lookup_mps"
min = 119.9

# lookups with the update engine taking its slot in eight
[[goal]]
figure = "bench_lookup_mps"
min = 104.0

# key accepted to descriptor valid, empty FIFOs, no back-pressure
[[goal]]
figure = "bench_latency_cycles"
max = 12

# outline fixed at RTL freeze: 2388.96 x 1592.64 um, 3:2, from 52.11% starting utilization
[[goal]]
figure = "die_area_um2"
min = 3804700
max = 3804810
