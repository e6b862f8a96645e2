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

# The stages after placement read backend.mk, which includes config.mk and the stage files
TILE_BACKEND = TMPDIR=/tmp $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(TILE_ROOT)/flow/dbc_tile/backend.mk WORK_HOME=$(TILE_WORK) \
  NUM_CORES=$(TILE_CORES) 'DONT_USE_CELLS=$(TILE_DONT_USE)' DBC_RTL=$(TILE_ROOT)/$(TILE_RTL_DIR)
TILE_LOGS := $(TILE_WORK)/logs/asap7/dbc_tile/base
TILE_REPORTS := $(TILE_WORK)/reports/asap7/dbc_tile/base
TILE_CHECKS := $(TILE_WORK)/checks
TILE_VIEWS := $(TILE_WORK)/views
TILE_FOR_RUNS := $(TILE_ROOT)/build/tile_be/for_runs
TILE_CTS_INPUTS = flow/dbc_tile/backend.mk flow/dbc_tile/cts.mk flow/dbc_tile/clock_tree.tcl \
  flow/dbc_tile/cts_repair.tcl
TILE_ROUTE_INPUTS = flow/dbc_tile/route.mk flow/dbc_tile/grt_hold.tcl flow/dbc_tile/hold_patch.tcl
TILE_CHECK_INPUTS = scripts/tile_clock_check.tcl scripts/tile_stage_report.tcl scripts/read_extracted.tcl scripts/tile_route_gate.py \
  scripts/tile_layout_image.py
TILE_VIEWS_INPUTS = scripts/tile_views.tcl scripts/read_extracted.tcl

# One check session on a database: the script, then the database, parasitics and corner
TILE_CHECK = rm -f $(5); $(TILE_BACKEND) run RUN_SCRIPT=$(TILE_ROOT)/scripts/$(1) RUN_LOG_NAME_STEM=check_$(notdir $(basename $(5))) \
  DBC_CHECK_ODB=$(2) DBC_CHECK_PARASITICS=$(3) DBC_CHECK_CORNER=$(4) DBC_CHECK_REPORT=$(5) $(6) >/dev/null; \
  cat $(5); grep -q "^result PASS" $(5)

.PHONY: tile-synth tile-floorplan tile-place tile-place-report tile-abstract tile-all tile-clean tile-force \
  tile-cts tile-cts-check tile-clock-check-bad tile-grt tile-route tile-final tile-final-check tile-views tile-backend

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

$(TILE_STAMPS)/cts.sha256: $(TILE_STAMPS)/place.sha256 tile-force
	@$(TILE_STAMP) $@ --text "$$(cat $<)" $(TILE_CTS_INPUTS)

$(TILE_STAMPS)/cts_check.sha256: $(TILE_STAMPS)/cts.sha256 tile-force
	@$(TILE_STAMP) $@ --text "$$(cat $<)" $(TILE_CHECK_INPUTS)

$(TILE_STAMPS)/route.sha256: $(TILE_STAMPS)/cts.sha256 tile-force
	@$(TILE_STAMP) $@ --text "$$(cat $<)" $(TILE_ROUTE_INPUTS)

$(TILE_STAMPS)/final.sha256: $(TILE_STAMPS)/route.sha256 tile-force
	@$(TILE_STAMP) $@ --text "$$(cat $<)"

$(TILE_STAMPS)/final_check.sha256: $(TILE_STAMPS)/final.sha256 tile-force
	@$(TILE_STAMP) $@ --text "$$(cat $<)" $(TILE_CHECK_INPUTS)

$(TILE_STAMPS)/views.sha256: $(TILE_STAMPS)/final.sha256 tile-force
	@$(TILE_STAMP) $@ --text "$$(cat $<)" $(TILE_VIEWS_INPUTS)

tile-force:

# Synthesis, one flow step a call, because a parallel make would run the steps of one call side by side
$(TILE_RESULTS)/1_synth.odb: $(TILE_STAMPS)/synth.sha256
	$(TILE_ORFS) do-yosys-canonicalize
	$(TILE_ORFS) do-yosys
	$(TILE_ORFS) do-1_synth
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

# Abstract for the top before the tile is routed: LEF, and Liberty at SS, TT and FF, each corner in a session of its own
$(TILE_ABSTRACT)/dbc_tile.lef: $(TILE_STAMPS)/abstract.sha256 | $(TILE_RESULTS)/3_place.odb
	@mkdir -p $(TILE_ABSTRACT)
	for corner in slow typical fast; do \
	  $(TILE_ORFS) run RUN_SCRIPT=$(TILE_ROOT)/scripts/tile_abstract.tcl RUN_LOG_NAME_STEM=tile_abstract_$$corner \
	    DBC_ABSTRACT_DIR=$(TILE_ABSTRACT) DBC_VIEW_CORNER=$$corner DBC_SDC_VIEW=1 >/dev/null || exit 1; \
	done
	test -s $(TILE_ABSTRACT)/dbc_tile_ss.lib && test -s $(TILE_ABSTRACT)/dbc_tile_tt.lib && test -s $(TILE_ABSTRACT)/dbc_tile_ff.lib

# Clock tree and the timing repair that follows it
$(TILE_RESULTS)/4_cts.odb: $(TILE_STAMPS)/cts.sha256 | $(TILE_RESULTS)/3_place.odb
	$(TILE_BACKEND) do-cts

# Insertion and skew at the slow corner, timing at both corners, utilization
$(TILE_CHECKS)/cts_clock.txt: $(TILE_STAMPS)/cts_check.sha256 | $(TILE_RESULTS)/4_cts.odb
	@mkdir -p $(TILE_CHECKS)
	$(call TILE_CHECK,tile_stage_report.tcl,$(TILE_RESULTS)/4_cts.odb,placement,slow,$(TILE_CHECKS)/cts_slow.txt)
	$(call TILE_CHECK,tile_stage_report.tcl,$(TILE_RESULTS)/4_cts.odb,placement,fast,$(TILE_CHECKS)/cts_fast.txt)
	$(call TILE_CHECK,tile_clock_check.tcl,$(TILE_RESULTS)/4_cts.odb,placement,slow,$(TILE_CHECKS)/cts_clock.txt)

# The clock check must fail with limits of 1 ps
tile-clock-check-bad: $(TILE_RESULTS)/4_cts.odb
	@mkdir -p $(TILE_CHECKS)
	! { $(call TILE_CHECK,tile_clock_check.tcl,$<,placement,slow,$(TILE_CHECKS)/clock_bad.txt,DBC_MAX_INSERTION_PS=1 DBC_MAX_SKEW_PS=1); }
	grep -q "^FAIL insertion: .* limit 1.0 ps" $(TILE_CHECKS)/clock_bad.txt
	grep -q "^FAIL skew: .* limit 1.0 ps" $(TILE_CHECKS)/clock_bad.txt
	grep -q "^result FAIL" $(TILE_CHECKS)/clock_bad.txt
	@echo "tile clock check fails on 1 ps limits as expected"

# Global route with repair; detailed routing starts only without overflow and with timing nearly met
$(TILE_RESULTS)/5_1_grt.odb: $(TILE_STAMPS)/route.sha256 | $(TILE_RESULTS)/4_cts.odb
	rm -f $(TILE_REPORTS)/grt_timing.txt
	$(TILE_BACKEND) do-5_1_grt

$(TILE_CHECKS)/grt_gate.txt: $(TILE_RESULTS)/5_1_grt.odb
	@mkdir -p $(TILE_CHECKS)
	python3 $(TILE_ROOT)/scripts/tile_route_gate.py global --metrics $(TILE_LOGS)/5_1_grt.json \
	  --timing $(TILE_REPORTS)/grt_timing.txt --log $(TILE_LOGS)/5_1_grt.log --report $@ || \
	  { mv $@ $@.failed; exit 1; }

# Detailed route with antenna repair, then fill cells
$(TILE_RESULTS)/5_2_route.odb: $(TILE_STAMPS)/route.sha256 | $(TILE_CHECKS)/grt_gate.txt
	$(TILE_BACKEND) do-5_2_route

$(TILE_RESULTS)/5_route.odb: $(TILE_STAMPS)/route.sha256 | $(TILE_RESULTS)/5_2_route.odb
	$(TILE_BACKEND) do-5_3_fillcell
	$(TILE_BACKEND) do-5_route
	$(TILE_BACKEND) do-5_route.sdc

# Final database, extraction report and GDS
$(TILE_RESULTS)/6_final.gds: $(TILE_STAMPS)/final.sha256 | $(TILE_RESULTS)/5_route.odb
	$(TILE_BACKEND) do-finish
	$(TILE_BACKEND) do-gds

# Insertion and skew, timing of both modes at both corners on extracted parasitics, router markers,
# and the layout picture with the deciding report lines for the run record
$(TILE_CHECKS)/final_clock.txt: $(TILE_STAMPS)/final_check.sha256 | $(TILE_RESULTS)/6_final.gds
	@mkdir -p $(TILE_CHECKS) $(TILE_FOR_RUNS)
	$(call TILE_CHECK,tile_stage_report.tcl,$(TILE_RESULTS)/6_final.odb,extracted,slow,$(TILE_CHECKS)/final_slow.txt)
	$(call TILE_CHECK,tile_stage_report.tcl,$(TILE_RESULTS)/6_final.odb,extracted,fast,$(TILE_CHECKS)/final_fast.txt)
	$(call TILE_CHECK,tile_stage_report.tcl,$(TILE_RESULTS)/6_final.odb,extracted,slow,$(TILE_CHECKS)/final_shift_slow.txt,DBC_CHECK_MODE=shift)
	$(call TILE_CHECK,tile_stage_report.tcl,$(TILE_RESULTS)/6_final.odb,extracted,fast,$(TILE_CHECKS)/final_shift_fast.txt,DBC_CHECK_MODE=shift)
	$(call TILE_CHECK,tile_clock_check.tcl,$(TILE_RESULTS)/6_final.odb,extracted,typical,$(TILE_CHECKS)/final_clock_typical.txt)
	klayout -zz -rd gds=$(TILE_RESULTS)/6_final.gds -rd layers=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp \
	  -rd image=$(TILE_FOR_RUNS)/tile_routed.png -r $(TILE_ROOT)/scripts/tile_layout_image.py
	test -s $(TILE_FOR_RUNS)/tile_routed.png
	cp $(TILE_CHECKS)/cts_clock.txt $(TILE_CHECKS)/grt_gate.txt $(TILE_CHECKS)/final_*.txt $(TILE_FOR_RUNS)/
	head -60 $(TILE_CHECKS)/final_slow_setup_paths.txt >$(TILE_FOR_RUNS)/final_slow_setup_path.txt
	head -60 $(TILE_CHECKS)/final_fast_hold_paths.txt >$(TILE_FOR_RUNS)/final_fast_hold_path.txt
	python3 $(TILE_ROOT)/scripts/tile_route_gate.py detailed --drc $(TILE_REPORTS)/5_route_drc.rpt \
	  --log $(TILE_LOGS)/5_2_route.log --report $(TILE_FOR_RUNS)/final_route.txt
	$(call TILE_CHECK,tile_clock_check.tcl,$(TILE_RESULTS)/6_final.odb,extracted,slow,$@)
	cp $@ $(TILE_FOR_RUNS)/

# Views for the top: LEF, and Liberty at SS, TT and FF, each corner in a session of its own
$(TILE_VIEWS)/dbc_tile.lef: $(TILE_STAMPS)/views.sha256 | $(TILE_RESULTS)/6_final.gds
	@mkdir -p $(TILE_VIEWS)
	rm -f $(TILE_VIEWS)/dbc_tile*
	for corner in slow typical fast; do \
	  $(TILE_BACKEND) run RUN_SCRIPT=$(TILE_ROOT)/scripts/tile_views.tcl RUN_LOG_NAME_STEM=tile_views_$$corner \
	    DBC_VIEWS_DIR=$(TILE_VIEWS) DBC_VIEW_CORNER=$$corner >/dev/null || exit 1; \
	done
	test -s $(TILE_VIEWS)/dbc_tile_ss.lib && test -s $(TILE_VIEWS)/dbc_tile_tt.lib && test -s $(TILE_VIEWS)/dbc_tile_ff.lib
	grep -q "SYMMETRY X Y ;" $@

tile-synth: $(TILE_RESULTS)/1_synth.odb
tile-floorplan: $(TILE_RESULTS)/2_floorplan.odb
tile-place: $(TILE_RESULTS)/3_place.odb $(TILE_PLACE_REPORT)/summary.txt
tile-place-report: $(TILE_PLACE_REPORT)/summary.txt
tile-abstract: $(TILE_ABSTRACT)/dbc_tile.lef
tile-all: tile-place tile-abstract
tile-cts: $(TILE_RESULTS)/4_cts.odb
tile-cts-check: $(TILE_CHECKS)/cts_clock.txt
tile-grt: $(TILE_CHECKS)/grt_gate.txt
tile-route: $(TILE_RESULTS)/5_route.odb
tile-final: $(TILE_RESULTS)/6_final.gds
tile-final-check: $(TILE_CHECKS)/final_clock.txt
tile-views: $(TILE_VIEWS)/dbc_tile.lef
tile-backend: tile-cts-check tile-final-check tile-views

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
