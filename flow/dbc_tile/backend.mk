# Lane tile back end on ASAP7

# The stages up to placement keep config.mk alone, so that a change below reruns the clock tree
# and later stages only. Each stage's settings are in a file of their own, hashed by its stage.
include $(dir $(DESIGN_CONFIG))config.mk

# Timing at the slow and fast corners from the clock tree on
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)
export DBC_TILE_SDC = $(DBC_ROOT)/constraints/dbc_tile.sdc

# Repair hold with 15 ps in hand, for the tile's place in the top and the extraction difference
# to sign-off
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 0

include $(DBC_TILE_FLOW)/cts.mk
include $(DBC_TILE_FLOW)/route.mk
