# Hudson-DBC top: limits from the specification
kind = "block"
kit = "asap7"

# Size setting of the top's own logic: twice the specification's 15,000-cell estimate
cells = 30000

# Static drop share of the 3% per rail (each tile takes 1.0%)
[limits]
ir_drop_pct = 2.0

# The top routes on M1 to M7; M8 and M9 carry power
[routing]
top_layer = "M7"

# Core clock, 1.0625 GHz (941.175 ps keeps an exact 2:1 with the register clock)
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.941175
uncertainty_ns = [0.008, 0.028]

# Register clock, 531.25 MHz, synchronous to the core clock
[[timing.clock]]
name = ["clk_reg"]
modes = ["func"]
period_ns = 1.88235
uncertainty_ns = [0.008, 0.028]

# Scan shift, 100 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# Lane codes
[[timing.port]]
name = ["lane_code*"]
modes = ["func"]
input_ns = [0.0, 0.375]

# Lane dither
[[timing.port]]
name = ["lane_dither*"]
modes = ["func"]
output_ns = [0.0, 0.33]

# Sample stream
[[timing.port]]
name = ["smp_*"]
modes = ["func"]
output_ns = [0.0, 0.47]

# AXI4-Lite register port, on the register clock
[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.0, 0.85]
output_ns = [0.0, 0.85]

# Sixteen samples per core cycle, 17 GS/s
[[goal]]
figure = "bench_samples_per_cycle"
min = 16.0

# Bounding box of the L, fixed at RTL freeze: 6 by 4 tile slots with 10 um channels and a
# 10 um ring around them (533.736 by 357.48 um)
[[goal]]
figure = "die_area_um2"
max = 190800.0
