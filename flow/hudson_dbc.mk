# Hudson-DBC top flow targets (make -f flow/hudson_dbc.mk TARGET)

TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
TOP_WORK ?= $(TOP_ROOT)/build/hudson_dbc
TOP_FLOW_VARIANT ?= base
TOP_RESULTS = $(TOP_WORK)/results/asap7/hudson_dbc/$(TOP_FLOW_VARIANT)
TOP_CORES := 6

# DFFHQx4 has no scan twin, so it is kept out of synthesis here: the platform overwrites any DONT_USE_CELLS set in the configuration.
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

TOP_MAKE = TMPDIR=/tmp $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(TOP_ROOT)/flow/hudson_dbc/config.mk \
  WORK_HOME=$(TOP_WORK) FLOW_VARIANT=$(TOP_FLOW_VARIANT) \
  NUM_CORES=$(TOP_CORES) DONT_USE_CELLS="$(TOP_DONT_USE)"

.PHONY: top-synth top-floorplan top-place top-check top-check-bad top-figures top-clean

# Keep the netlist under the name that the early sign-off run takes
top-synth:
	$(TOP_MAKE) synth
	cp -p $(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_synth.v

top-floorplan:
	$(TOP_MAKE) floorplan

top-place:
	$(TOP_MAKE) place

TOP_CHECK = openroad -python -exit -no_splash $(TOP_ROOT)/scripts/check_floorplan.py
TOP_BAD = $(TOP_WORK)/bad_cases

top-check: $(TOP_RESULTS)/3_place.odb
	$(TOP_CHECK) --odb $< --config $(TOP_ROOT)/flow/hudson_dbc/config.mk

# Each bad case must fail, and on the rules it breaks
top-check-bad: $(TOP_RESULTS)/3_place.odb
	mkdir -p $(TOP_BAD)
	! $(TOP_CHECK) --odb $< --config $(TOP_ROOT)/tests/cases/hudson_dbc_bad_settings.mk > $(TOP_BAD)/settings.log
	grep -q "FAIL layers: MAX_ROUTING_LAYER" $(TOP_BAD)/settings.log
	grep -q "FAIL utilization: PLACE_DENSITY" $(TOP_BAD)/settings.log
	openroad -python -exit -no_splash $(TOP_ROOT)/tests/cases/hudson_dbc_bad_floorplan.py $< $(TOP_BAD)/bad.odb
	! $(TOP_CHECK) --odb $(TOP_BAD)/bad.odb --config $(TOP_ROOT)/flow/hudson_dbc/config.mk > $(TOP_BAD)/floorplan.log
	grep -q "FAIL orientation: u_tile_a4 is R0" $(TOP_BAD)/floorplan.log
	grep -q "FAIL notch: 1 rows in the notch" $(TOP_BAD)/floorplan.log
	grep -q "FAIL notch: 1 instances in the notch" $(TOP_BAD)/floorplan.log
	grep -q "FAIL pins: .*smp_valid not on the north edge" $(TOP_BAD)/floorplan.log
	grep -q "FAIL scan: chain 8" $(TOP_BAD)/floorplan.log
	@echo "Bad cases fail as expected"

top-figures: $(TOP_RESULTS)/3_place.odb
	mkdir -p $(TOP_WORK)/figures
	openroad -python -exit -no_splash $(TOP_ROOT)/flow/hudson_dbc/floorplan_figure.py $< \
	  $(TOP_WORK)/figures/hudson_dbc_floorplan.svg
	TOP_ODB=$< TOP_FIGURES=$(TOP_WORK)/figures QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit $(TOP_ROOT)/flow/hudson_dbc/figures.tcl

top-clean:
	$(TOP_MAKE) clean_all
