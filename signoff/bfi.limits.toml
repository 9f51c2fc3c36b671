# beam interleaver, base revision at 114 MHz
kind = "block"
kit = "ihp-sg13g2"

# planned 31,000 instances before trial synthesis; the ceiling is twice that
cells = 62000

# axi_clk is core_clk / 2, delivered phase-aligned from the top
related_clocks = [["core_clk", "axi_clk"]]

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# functional clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 8.771
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 17.542
uncertainty_ns = [0.05, 0.25]

# scan shift at 25 MHz on both clock ports
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# every port: the neighbouring block's driver and pin load
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "elem_*"
modes = ["func"]
input_ns = [0.0, 3.4]

[[timing.port]]
name = "beam_*"
modes = ["func"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 7.0]
output_ns = [0.0, 7.0]

# one block every 24,000 core cycles, sustained
[[goal]]
figure = "bench_block_cycles"
max = 24000

# outline fixed at RTL freeze by 52% utilization, about 3:1: 3833.76 x 1296.54 um
# (4,970,623 um2); it never grows
[[goal]]
figure = "die_area_um2"
max = 4971000
