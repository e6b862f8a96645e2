# Lane tile clock tree

# Build the tree of BUFx12f buffers timed on M5 wires, then repair once the port budgets follow it
export PRE_CTS_TCL = $(DBC_TILE_FLOW)/clock_tree.tcl
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(DBC_TILE_FLOW)/cts_repair.tcl
