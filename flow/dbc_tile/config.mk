# Lane tile on ASAP7

export DBC_ROOT := $(abspath $(dir $(DESIGN_CONFIG))../..)
export DBC_TILE_FLOW = $(DBC_ROOT)/flow/dbc_tile

export DESIGN_NAME = dbc_tile
export DESIGN_NICKNAME = dbc_tile
export PLATFORM = asap7

# Synthesis at the slow corner
export DBC_RTL ?= $(DBC_ROOT)/rtl
export VERILOG_FILES := $(shell python3 $(DBC_ROOT)/scripts/rtl_closure.py dbc_tile --rtl $(DBC_RTL))
export SDC_FILE = $(DBC_ROOT)/constraints/dbc_tile.sdc
export SYNTH_HDL_FRONTEND = slang
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 941

# Leave scan_en and test_mode free in the flow, so that shift paths get their hold repair later
export DBC_SCAN_FREE = 1

# Floorplan at 60% utilization of the scan-inserted netlist of the first synthesis at 96 segments:
# 3,040.6 um2 of cells and 4,805 flops at 0.0729 um2 more each as SDFHx1 give 3,390.9 um2,
# so the core needs 5,651.5 um2. It is 175 x 0.432 um wide (sites and M1, M3, M5 pitches)
# and 277 rows high, 75.6 x 74.79 um, with 0.864 um and 1.08 um margins to the die.
export DIE_AREA = 0 0 77.328 76.95
export CORE_AREA = 0.864 1.08 76.464 75.87
export FOOTPRINT_TCL = $(DBC_TILE_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL = $(DBC_TILE_FLOW)/scan_swap.tcl
export PDN_TCL = $(DBC_TILE_FLOW)/pdn.tcl
export MAX_ROUTING_LAYER = M6

# Placement
export PLACE_DENSITY = 0.68
export POST_GLOBAL_PLACE_TCL = $(DBC_TILE_FLOW)/scan_stitch.tcl
export POST_RESIZE_TCL = $(DBC_TILE_FLOW)/place_repair.tcl
