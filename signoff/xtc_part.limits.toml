# Partition limits of the Hillside-XTC specification
kind = "block"
kit = "ihp-sg13g2"

# Ceiling at twice the 24,000-cell estimate
cells = 48000

# The partition's share of the 3% static drop; the top has 1%
[limits]
ir_drop_pct = 2.0

# Signals on Metal1 to Metal5, grid on Metal5 and TopMetal1
[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Core clock, functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.24]

# Scan shift at 25 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Partition outline of the size budget: 1,207.20 x 1,254.96 um, rows at 64%
[[goal]]
figure = "die_area_um2"
max = 1515000
