include = "signoff/dbc_tile.limits.toml"
design = "designs/dbc_tile.json"

# Twice the tools' time-outs, for the proofs and gate simulation of 25,000 cells
patience = 2

# Tile flow outputs
[files]
synth = "build/dbc_tile/results/asap7/dbc_tile/base/1_2_yosys.v"
odb = "build/dbc_tile/results/asap7/dbc_tile/base/6_final.odb"
gds = "build/dbc_tile/results/asap7/dbc_tile/base/6_final.gds"

# Functional and scan-shift modes, one SDC that reads SIGNOFF_MODE
[[mode]]
name = "func"
sdc = ["constraints/dbc_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dbc_tile.sdc"]

# Scan chains and the test controls of the clock gates
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the tile's four scan chains are stitched in the layout flow, the RTL leaves scan_in unread and ties scan_out"

# Every port: a BUFx4 driver and 4 fF of load
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4
input_ns = [0.0, 0.0]
output_ns = [0.0, 0.0]

# Lane code: the tile keeps 230 ps of the 913 ps (period less 28 ps of uncertainty)
[[timing.port]]
name = ["code_in*"]
modes = ["func"]
input_ns = [0.0, 0.683175]

[[timing.port]]
name = ["code_in*"]
modes = ["shift"]
input_ns = [0.0, 9.742]

# Dither and samples: the tile keeps 250 ps, clock-to-output included
[[timing.port]]
name = ["dither_out*", "sample_out*"]
modes = ["func"]
output_ns = [0.0, 0.663175]

[[timing.port]]
name = ["dither_out*", "sample_out*"]
modes = ["shift"]
output_ns = [0.0, 9.722]

# Chain links, scan links and the hub's reset: the tile keeps 200 ps on each side
[[timing.port]]
name = ["dn_in*", "up_in*", "strobe_in", "rst_n", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.713175]

[[timing.port]]
name = ["dn_in*", "up_in*", "strobe_in", "rst_n", "scan_in*"]
modes = ["shift"]
input_ns = [0.0, 9.772]

[[timing.port]]
name = ["dn_out*", "up_out*", "strobe_out", "scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.713175]

[[timing.port]]
name = ["dn_out*", "up_out*", "strobe_out", "scan_out*"]
modes = ["shift"]
output_ns = [0.0, 9.772]

# Test controls: the tile keeps 500 ps for the buffer trees to every flop and clock gate
[[timing.port]]
name = ["scan_en", "test_mode"]
modes = ["func"]
input_ns = [0.0, 0.413175]

[[timing.port]]
name = ["scan_en", "test_mode"]
modes = ["shift"]
input_ns = [0.0, 9.472]

# Tile position: tied at the top beside the tile, 50 ps for the tie cell and wire in every mode
[[timing.port]]
name = ["tile_id*"]
input_ns = [0.0, 0.05]
