# Hudson-DBC lane tile: limits from the specification
kind = "block"
kit = "asap7"

# Planned size ceiling: twice the 24,000-cell estimate
cells = 48000

# Static drop share of the 3% per rail (the top takes 2.0%)
[limits]
ir_drop_pct = 1.0

# Tiles route on M1 to M6
[routing]
top_layer = "M6"

# Core clock, 1.0625 GHz (941.175 ps keeps an exact 2:1 with the register clock)
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.941175
uncertainty_ns = [0.008, 0.028]

# Scan shift, 100 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# One sample per cycle from the tile
[[goal]]
figure = "bench_samples_per_cycle"
min = 1.0

# Code port to sample port, in cycles
[[goal]]
figure = "bench_latency_cycles"
max = 16.0

# Outline at 60% utilization of the scan-inserted tile (77.328 by 76.95 um), fixed at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 5950.4
