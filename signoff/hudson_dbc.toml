include = "signoff/hudson_dbc.limits.toml"
design = "design.json"

# The top has 16 tiles and 56,000 cells of its own: give every tool four times its time
patience = 4

# The register clock is the core clock divided by two outside the block, so every crossing between
# them is timed as a synchronous path
related_clocks = [["clk_core", "clk_reg"]]

# Tile views from the routed tile; the early run before routing takes the placed tile's abstract.
# The top's results are those of the flow variant named here.
[vars]
tile_views = "build/dbc_tile/views"
variant = "base"

# Layout files (ORFS results of the top)
[files]
synth = "build/hudson_dbc/results/asap7/hudson_dbc/$variant/1_2_yosys.v"
odb = "build/hudson_dbc/results/asap7/hudson_dbc/$variant/6_final.odb"
gds = "build/hudson_dbc/results/asap7/hudson_dbc/$variant/6_final.gds"

# Table SRAM, one per channel
[[macro]]
name = "fakeram_256x128"
model = ["tests/models/fakeram_256x128.v"]

# Lane tile, hardened once and placed sixteen times; views and GDS from the routed tile
[[macro]]
name = "dbc_tile"
lef = "$tile_views/dbc_tile.lef"
lib = { slow = "$tile_views/dbc_tile_ss.lib", typical = "$tile_views/dbc_tile_tt.lib", fast = "$tile_views/dbc_tile_ff.lib" }
gds = "build/dbc_tile/results/asap7/dbc_tile/base/6_final.gds"

# Functional and scan-shift modes, both from the one SDC (it reads SIGNOFF_MODE)
[[mode]]
name = "func"
sdc = ["constraints/hudson_dbc.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hudson_dbc.sdc"]

# Hub scan: the flow swaps the hub flops for SDFH and stitches chains 8 and 9 after global placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out[8]", "scan_out[9]", "scan_in[8]", "scan_in[9]"]
stage = "layout"
reason = "the hub's two scan chains are stitched in the layout flow, the RTL ties them"

# Signals up to M7; M8 and M9 hold only the supply mesh and the block's supply pins
[routing]
top_supply_layer = "M9"

# Port budgets the locked limits leave open: the sysref and scan ports at speed, and every port in shift
[[timing.port]]
name = ["jesd_sysref", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.375]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.47]

[[timing.port]]
name = ["*"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.33]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Each SRAM counts 2.5 mW, as the specification budgets it; the fakeram views have no power model
[power]
macro_mw.fakeram_256x128 = 2.5

# AXI4-Lite responses are OKAY (00) or SLVERR (10), so bit 0 of each is always 0
[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the register port answers only OKAY and SLVERR, whose low bit is 0"

# Reset synchronizers in the hub, one for each domain
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_reset_core.stage1_n"]
modes = ["func"]
reason = "rst_core_n is asynchronous and released through the core domain's two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_reg_n"]
to = ["u_reset_reg.stage1_n", "u_reset_reg.stage2_n", "u_reset_reg.output_n"]
modes = ["func"]
reason = "rst_reg_n is asynchronous: it clears the register domain's synchronizer at once, and the synchronizer releases the domain two edges after its first stage"

# In scan shift, test_mode makes each synchronizer pass its reset input straight through
[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_reg_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers in shift, where the tester drives the resets"

