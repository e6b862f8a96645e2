# Lane tile routing

# Global route with repair at global-route parasitics and antenna repair, then detailed route
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
export DETAILED_ROUTE_END_ITERATION = 64

# Fill every row with plain fillers; decaps after routing could break spacing to the wires
export FILL_CELLS = FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L

# Buffer the few register inputs that hold repair leaves, before detailed routing
export POST_GLOBAL_ROUTE_TCL = $(DBC_TILE_FLOW)/grt_hold.tcl
