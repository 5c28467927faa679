# Furling-LWC, the specification's limits for the one level furling_lwc

kind = "block"
kit = "asap7"
# planned size is about 80,000 cells as placed; this is the ceiling on synthesis
cells = 160000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# each deskew SRAM is counted at 1.5 mW in the static drop
[power]
macro_mw = { fakeregfile_64x64 = 1.5 }

# clocks: the first entry that matches a clock and mode binds
[[timing.clock]]
name = ["core_pll"]
modes = ["FULL", "HALF", "SHIFT"]
period_ns = 0.6667
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["core_div2"]
modes = ["HALF", "SHIFT"]
period_ns = 1.3334
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["pclk"]
modes = ["FULL", "SHIFT"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["pclk"]
modes = ["HALF"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["ring_clk"]
modes = ["FULL", "HALF", "SHIFT"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["scan_clk"]
modes = ["SHIFT"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.020]

# port budgets in the functional modes; shift is timed on scan_clk
[[timing.port]]
name = ["pipe_*"]
modes = ["FULL", "HALF"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["bus_*", "sts_*"]
modes = ["FULL", "HALF"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]

[[timing.port]]
name = ["ring_in*", "ring_out*"]
modes = ["FULL", "HALF"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.6]

# x16 in FULL: 97.5% of 128 bytes per ns, the rest left to ordered sets
[[goal]]
figure = "bench_bytes_per_ns"
min = 124.8

# outline fixed at RTL freeze: 221.94 x 110.97 um die, 2:1 at 57% starting utilization
[[goal]]
figure = "die_area_um2"
max = 24629
