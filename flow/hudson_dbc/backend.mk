# Hudson-DBC top back end

# The stages up to placement keep config.mk alone, so that a change below reruns the clock tree
# and later stages only. Each stage's settings are in a file of their own, hashed by its stage.
include $(dir $(DESIGN_CONFIG))config.mk

# Timing repair reads the constraints again once the tree is built, under a name of its own
export HUDSON_SDC = $(SDC_FILE)
export HUDSON_TILE_LIB_SLOW = $(TILE_LIB_SLOW)

include $(HUDSON_FLOW)/cts.mk
include $(HUDSON_FLOW)/route.mk
