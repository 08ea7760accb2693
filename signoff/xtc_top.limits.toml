# Top-level limits of the Hillside-XTC specification
kind = "block"
kit = "ihp-sg13g2"

# Ceiling at twice the 16,000-cell estimate of the top's own logic
cells = 32000

# The top's share of the 3% static drop; each partition has 2%
[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "TopMetal2"
top_supply_layer = "TopMetal2"

# Core clock, functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.24]

# AXI4-Lite clock, core clock divided by two
[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 16.0
uncertainty_ns = [0.05, 0.48]

# Scan shift at 25 MHz on both clock ports
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Tone input, west edge
[[timing.port]]
name = "tone_in_*"
modes = ["func"]
input_ns = [0.0, 3.6]

# Corrected tones to the demappers, east edge
[[timing.port]]
name = "tone_out_*"
modes = ["func"]
output_ns = [0.0, 5.2]

# Slicer errors from the demappers, east edge
[[timing.port]]
name = "err_in_*"
modes = ["func"]
input_ns = [0.0, 5.2]

# AXI4-Lite, north edge, against axi_clk
[[timing.port]]
name = "s_axil_*"
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

# Drivers and loads of every port
[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "sg13g2_buf_2"
load_ff = 20

# Tone latency: at most 40 cycles, identical for every tone
[[goal]]
figure = "bench_max_latency_cycles"
max = 40

[[goal]]
figure = "latency_spread_cycles"
value = "bench_max_latency_cycles - bench_min_latency_cycles"
max = 0

# Symbol rate: 2,048 tones within 4,096 cycles
[[goal]]
figure = "bench_max_symbol_cycles"
max = 4096

# Whole outline
[[goal]]
figure = "die_area_um2"
max = 7000000
