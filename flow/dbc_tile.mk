# Lane tile flow

TILE_ROOT := $(patsubst %/,%,$(dir $(abspath $(dir $(lastword $(MAKEFILE_LIST))))))
FLOW_HOME ?= /opt/orfs/flow

TILE_WORK := $(TILE_ROOT)/build/dbc_tile
TILE_SCRATCH := $(TILE_ROOT)/build/flow_tile_scratch
TILE_RESULTS := $(TILE_WORK)/results/asap7/dbc_tile/base
TILE_STAMPS := $(TILE_WORK)/stamps
TILE_PLACE_REPORT := $(TILE_WORK)/place_report
TILE_ABSTRACT := $(TILE_WORK)/abstract
TILE_CORES := 6
TILE_RTL_DIR ?= rtl

# DFFHQx4 has no scan twin; the platform's own list is repeated because a command-line value replaces it
TILE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

TILE_ORFS = TMPDIR=/tmp $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(TILE_ROOT)/flow/dbc_tile/config.mk WORK_HOME=$(TILE_WORK) \
  NUM_CORES=$(TILE_CORES) 'DONT_USE_CELLS=$(TILE_DONT_USE)' DBC_RTL=$(TILE_ROOT)/$(TILE_RTL_DIR)
TILE_STAMP = cd $(TILE_ROOT) && flow/common/content_stamp.sh

TILE_RTL = $(shell cd $(TILE_ROOT) && python3 scripts/rtl_closure.py dbc_tile --rtl $(TILE_RTL_DIR) 2>/dev/null)
TILE_SYNTH_INPUTS = flow/dbc_tile/config.mk constraints/dbc_tile.sdc
TILE_FLOORPLAN_INPUTS = flow/dbc_tile/grid.tcl flow/dbc_tile/pins.tcl flow/dbc_tile/pdn.tcl \
  flow/dbc_tile/scan_swap.tcl
TILE_PLACE_INPUTS = flow/dbc_tile/scan_stitch.tcl flow/dbc_tile/place_repair.tcl
TILE_REPORT_INPUTS = scripts/tile_place_report.tcl scripts/tile_place_image.py scripts/vt_share.py
TILE_ABSTRACT_INPUTS = scripts/tile_abstract.tcl

.PHONY: tile-synth tile-floorplan tile-place tile-place-report tile-abstract tile-all tile-clean tile-force

# Content stamps, one a stage, each taking the one before it. A stamp holds the sha256 of its inputs
# and is rewritten only when that changes, so a stage reruns on a change of content, never of date.
$(TILE_STAMPS)/synth.sha256: tile-force
	@test -n "$(TILE_RTL)" || { echo "dbc_tile.mk: no RTL for dbc_tile under $(TILE_RTL_DIR)/"; exit 1; }
	@$(TILE_STAMP) $@ --text "$(TILE_DONT_USE)" $(TILE_RTL) $(TILE_SYNTH_INPUTS)

$(TILE_STAMPS)/floorplan.sha256: $(TILE_STAMPS)/synth.sha256 tile-force
	@$(TILE_STAMP) $@ --text "$$(cat $<)" $(TILE_FLOORPLAN_INPUTS)

$(TILE_STAMPS)/place.sha256: $(TILE_STAMPS)/floorplan.sha256 tile-force
	@$(TILE_STAMP) $@ --text "$$(cat $<)" $(TILE_PLACE_INPUTS)

$(TILE_STAMPS)/place_report.sha256: $(TILE_STAMPS)/place.sha256 tile-force
	@$(TILE_STAMP) $@ --text "$$(cat $<)" $(TILE_REPORT_INPUTS)

$(TILE_STAMPS)/abstract.sha256: $(TILE_STAMPS)/place.sha256 tile-force
	@$(TILE_STAMP) $@ --text "$$(cat $<)" $(TILE_ABSTRACT_INPUTS)

tile-force:

# Synthesis
$(TILE_RESULTS)/1_synth.odb: $(TILE_STAMPS)/synth.sha256
	$(TILE_ORFS) do-yosys-canonicalize do-yosys do-1_synth
	python3 $(TILE_ROOT)/scripts/vt_share.py --max-slvt 32 $(TILE_RESULTS)/1_2_yosys.v >$(TILE_WORK)/synth_vt_share.txt || \
	  { cat $(TILE_WORK)/synth_vt_share.txt; exit 1; }
	cat $(TILE_WORK)/synth_vt_share.txt

# Floorplan, scan flop swap, pins and power grid
$(TILE_RESULTS)/2_floorplan.odb: $(TILE_STAMPS)/floorplan.sha256 | $(TILE_RESULTS)/1_synth.odb
	$(TILE_ORFS) do-floorplan

# Global placement, scan stitching, buffering and detailed placement
$(TILE_RESULTS)/3_place.odb: $(TILE_STAMPS)/place.sha256 | $(TILE_RESULTS)/2_floorplan.odb
	$(TILE_ORFS) do-place

# Worst paths, utilization, threshold-voltage share and picture of the placed tile
$(TILE_PLACE_REPORT)/summary.txt: $(TILE_STAMPS)/place_report.sha256 | $(TILE_RESULTS)/3_place.odb
	@mkdir -p $(TILE_PLACE_REPORT)
	$(TILE_ORFS) run RUN_SCRIPT=$(TILE_ROOT)/scripts/tile_place_report.tcl RUN_LOG_NAME_STEM=tile_place_report \
	  DBC_REPORT_DIR=$(TILE_PLACE_REPORT) DBC_RTL_NOTES=$(TILE_SCRATCH)/paths_for_rtl.md
	python3 $(TILE_ROOT)/scripts/vt_share.py --max-slvt 32 $(TILE_PLACE_REPORT)/3_place.v >>$(TILE_PLACE_REPORT)/summary.txt || \
	  { cat $(TILE_PLACE_REPORT)/summary.txt; exit 1; }
	cat $(TILE_PLACE_REPORT)/summary.txt
	klayout -zz -rd outlines=$(TILE_PLACE_REPORT)/outlines.tsv -rd image=$(TILE_PLACE_REPORT)/tile_place.png \
	  -r $(TILE_ROOT)/scripts/tile_place_image.py
	test -s $(TILE_PLACE_REPORT)/tile_place.png

# Abstract for the top: LEF and a slow-corner timing model
$(TILE_ABSTRACT)/dbc_tile.lef: $(TILE_STAMPS)/abstract.sha256 | $(TILE_RESULTS)/3_place.odb
	@mkdir -p $(TILE_ABSTRACT)
	$(TILE_ORFS) run RUN_SCRIPT=$(TILE_ROOT)/scripts/tile_abstract.tcl RUN_LOG_NAME_STEM=tile_abstract \
	  DBC_ABSTRACT_DIR=$(TILE_ABSTRACT) DBC_SDC_VIEW=1

tile-synth: $(TILE_RESULTS)/1_synth.odb
tile-floorplan: $(TILE_RESULTS)/2_floorplan.odb
tile-place: $(TILE_RESULTS)/3_place.odb $(TILE_PLACE_REPORT)/summary.txt
tile-place-report: $(TILE_PLACE_REPORT)/summary.txt
tile-abstract: $(TILE_ABSTRACT)/dbc_tile.lef
tile-all: tile-place tile-abstract

tile-clean:
	rm -rf $(TILE_WORK)

# Short names when this file is the makefile (make -f flow/dbc_tile.mk place)
ifeq ($(firstword $(MAKEFILE_LIST)),$(lastword $(MAKEFILE_LIST)))
.PHONY: synth floorplan place abstract all clean
.DEFAULT_GOAL := tile-all
synth: tile-synth
floorplan: tile-floorplan
place: tile-place
abstract: tile-abstract
all: tile-all
clean: tile-clean
endif
