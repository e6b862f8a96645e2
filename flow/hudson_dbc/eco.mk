# Top repair on the routed database

# Repair by threshold-flavor swaps only, which keep every wire. The misses that swaps leave (the
# lane codes to the row-3 tiles, -71.3 ps extracted) need stronger and new buffers along their
# wires, and the scan hold misses need delay cells, which both need a new detailed route.
export HUDSON_ECO_MARGIN_PS = 0

# A cell is slowed for hold only where its setup slack is at least this much
export HUDSON_ECO_HOLD_ROOM_PS = 40

# Slow the cells on hold paths under this slack. The repair times swapped cells on the wires
# extracted before the swaps, and on the thirteenth pass the final report read two hold paths
# 0.8 ps worse than the repair had left them (+0.3 ps to -0.5 ps).
export HUDSON_ECO_HOLD_MARGIN_PS = 5

# The sample row's clock is moved until its mean arrival at SS is within this much of the mean
export HUDSON_ECO_ROW_TOLERANCE_PS = 5

# Limits of the tile trunk's balance at the tile clock pins: the plan's 245 ps and 20 ps, less 5 ps
# on the latest pin for the tile's own wire from its pin to its first buffer, which the top's clock
# check counts and the block's timing does not
export HUDSON_TRUNK_MAX_PIN_PS = 240
export HUDSON_TRUNK_MAX_SPREAD_PS = 20

# Delay cell for a trunk side fed on its own when none stands ahead of the root: the tree step's
# trim cell (clock_balance.tcl)
export HUDSON_TRUNK_DELAY_CELL = BUFx4f_ASAP7_75t_L

# Clock slew limit of the trunk's trim, sign-off's 60 ps at TT, judged at SS, which reads higher
export HUDSON_TRUNK_MAX_SLEW_PS = 60

# Share of the slew limit above which the sizing step takes a net. Pins within a twentieth under
# the limit on the repair step's extraction went over it after the reroute.
export HUDSON_ECO_SLEW_SHARE = 0.95

# Delay cells go in front of endpoints under this hold slack in the sizing step, where the endpoint
# has HUDSON_ECO_HOLD_ROOM_PS of setup slack, and are taken out again where the setup slack then
# reads under HUDSON_ECO_PATCH_SETUP_PS. The patched net is timed without its extracted wire until
# the reroute stage extracts it again, so both keep a margin over the final report.
export HUDSON_ECO_PATCH_HOLD_PS = 10
export HUDSON_ECO_PATCH_SETUP_PS = 15
