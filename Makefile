# Hudson-DBC

SHELL := /bin/bash
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
export TMPDIR ?= /tmp

include flow/dbc_tile.mk
include flow/hudson_dbc.mk
include flow/top_checks.mk
include flow/handoff.mk

SIGNOFF_CORES ?= 6
SIGNOFF_OUT := build/signoff

.PHONY: help cases bench mutants coverage early ci signoff scan-shift-final vt-share-final clean \
  tile-picture

help:
	@echo "make cases            regenerate the model's test vectors in tests/cases"
	@echo "make bench            sign-off lock, design and bench checks at both levels"
	@echo "make mutants          mutant runs of both benches"
	@echo "make coverage         line and branch coverage of both benches"
	@echo "make tile-place       tile through placement (also tile-synth, tile-floorplan, tile-abstract)"
	@echo "make top-place        top through placement on the tile's views (TOP_TILE_VIEWS)"
	@echo "make top-floorplan-check  the top's floorplan rules before placement, as CI checks them"
	@echo "make early            sign-off early checks of both levels"
	@echo "make ci               what continuous integration runs, through the top's floorplan and its checks"
	@echo "make signoff          every level to GDS, sign-off and the own checks (hours, outside CI)"
	@echo "make handoff          views of both levels for chip integration in build/handoff (TOP_FLOW_VARIANT=...)"

# Model vectors
cases:
	python3 model/make_cases.py

# Benches and mutants, each run in a folder of its own
bench:
	signoff run signoff/dbc_tile.toml -j $(SIGNOFF_CORES) --only lock,design,bench --out $(SIGNOFF_OUT)/bench_tile
	signoff run signoff/hudson_dbc.toml -j $(SIGNOFF_CORES) --only lock,design,bench --out $(SIGNOFF_OUT)/bench_top

mutants:
	signoff run signoff/dbc_tile.toml -j $(SIGNOFF_CORES) --only mutants --out $(SIGNOFF_OUT)/mutants_tile
	signoff run signoff/hudson_dbc.toml -j $(SIGNOFF_CORES) --only mutants --out $(SIGNOFF_OUT)/mutants_top

coverage:
	signoff run signoff/dbc_tile.toml -j $(SIGNOFF_CORES) --only coverage --out $(SIGNOFF_OUT)/coverage_tile
	signoff run signoff/hudson_dbc.toml -j $(SIGNOFF_CORES) --only coverage --out $(SIGNOFF_OUT)/coverage_top

# Constraints and taps before routing: the tile on its placed database, the top on its netlist
early: tile-place top-synth
	signoff run signoff/dbc_tile.toml -j $(SIGNOFF_CORES) --early $(TILE_RESULTS)/3_place.odb --out $(SIGNOFF_OUT)/early_tile
	signoff run signoff/hudson_dbc.toml -j $(SIGNOFF_CORES) --early $(TOP_RESULTS)/1_synth.v --out $(SIGNOFF_OUT)/early_top

# Every level from its committed files to GDS and views, then sign-off of the tile and the top and
# the project's own checks of the whole. It takes hours and runs outside CI. Every step runs, and
# the last line lists the steps that failed. The tile's sign-off runs beside the top's flow, and the
# own checks beside the top's sign-off, each with a fixed share of the 15 cores. Give
# SIGNOFF_RECORD=--record to renew runs/signoff.csv from this run.
SIGNOFF_OWN_CHECKS = tile-final-check top-check top-placed-check top-clock-check flat-timing view-agreement \
  scan-shift-final xcheck-tile xcheck-top vt-share-final
SIGNOFF_TILE_CORES := 3
SIGNOFF_TOP_CORES := 11
SIGNOFF_RECORD ?=

# The sub-makes are called through a variable of their own, so that a dry run (make -n) prints the
# recipe instead of running the sign-off steps in it.
SIGNOFF_MAKE = $(MAKE) --no-print-directory

signoff:
	@mkdir -p build/signoff
	@failed=""; \
	step() { name=$$1; shift; echo "== $$name"; "$$@" || failed="$$failed $$name"; }; \
	step tile-backend $(SIGNOFF_MAKE) tile-backend; \
	echo "== signoff-tile (beside top-final, log in build/signoff/signoff_tile.log)"; \
	signoff run signoff/dbc_tile.toml -j $(SIGNOFF_TILE_CORES) $(SIGNOFF_RECORD) >build/signoff/signoff_tile.log 2>&1 & \
	tile_run=$$!; \
	step top-final $(SIGNOFF_MAKE) top-final; \
	wait $$tile_run || failed="$$failed signoff-tile"; \
	tail -n 40 build/signoff/signoff_tile.log; \
	echo "== signoff-top (beside the own checks, log in build/signoff/signoff_top.log)"; \
	signoff run signoff/hudson_dbc.toml -j $(SIGNOFF_TOP_CORES) -D variant=$(TOP_FLOW_VARIANT) $(SIGNOFF_RECORD) \
	  >build/signoff/signoff_top.log 2>&1 & \
	top_run=$$!; \
	for check in $(SIGNOFF_OWN_CHECKS); do step $$check $(SIGNOFF_MAKE) $$check; done; \
	wait $$top_run || failed="$$failed signoff-top"; \
	tail -n 60 build/signoff/signoff_top.log; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every step passed"

# Continuous integration and own checks

# A failed recipe must not leave a target behind that a rerun would take as built
.DELETE_ON_ERROR:

CI_WORK := build/ci
CI_LOGS := $(CI_WORK)/logs
CI_JOBS ?= 3
CI_STEP = CI_LOGS=$(CI_LOGS) scripts/ci_step.sh
ODB_PYTHON := openroad -python -exit -no_splash
SLVT_MAX := 32

TILE_ODB = $(TILE_RESULTS)/3_place.odb
TILE_NETLIST = $(TILE_PLACE_REPORT)/3_place.v
TOP_PLACED = $(TOP_RESULTS)/3_place.odb
TOP_FLOORPLAN_CI = $(CI_WORK)/top_floorplan.odb
TOP_NETLIST = $(CI_WORK)/hudson_dbc_placed.v
TOP_RTL = rtl/dbc_pkg.sv $(filter-out rtl/dbc_pkg.sv,$(sort $(wildcard rtl/*.sv)))
CLOCK_GATE_MODEL := tests/models/ICGx1_ASAP7_75t_R.v
SRAM_MODELS := tests/models/fakeram_256x64.v tests/models/fakeram_256x128.v

TILE_CONTROLS := dither_out up_out[16] dn_out[31] strobe_out
TOP_CONTROLS := lane_dither smp_valid smp_mblk s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp \
  s_axi_arready s_axi_rvalid s_axi_rresp
TILE_XCHECK = python3 scripts/reset_xcheck.py --top dbc_tile --files $(TILE_RTL) --models $(CLOCK_GATE_MODEL) \
  --reset rst_n --hold "tile_id=4'd5" --watch $(TILE_CONTROLS)
TILE_SHIFT = python3 scripts/scan_shift.py --top dbc_tile --chains 0-3 --models $(CLOCK_GATE_MODEL)

.PHONY: ci ci-function ci-layout ci-top-layout ci-bench ci-mutants ci-coverage ci-xcheck ci-tile-place ci-tile-abstract \
  ci-tile-checks ci-tile-bad ci-early-tile ci-early-bad ci-top-synth ci-early-top ci-top-vt ci-top-floorplan \
  ci-top-floorplan-checks ci-top-place ci-top-checks xcheck-tile xcheck-top xcheck-bad tile-check tile-check-bad \
  placed-check placed-check-bad scan-shift-tile scan-shift-bad scan-shift-hub scan-shift-top early-tile early-top \
  early-bad vt-share-top vt-share-bad top-placed-check top-placed-check-bad top-floorplan-check top-floorplan-check-bad \
  top-floorplan-tiles-check top-floorplan-tiles-check-bad

# Every step logs to build/ci/logs, and a failed step stops only the steps that need it.
# The top runs through its floorplan, and its floorplan rules are checked there; the top is placed,
# and its placed checks and scan shift run, only when CI_TOP_PLACE=1, which adds about 35 minutes.
ci:
	rm -rf $(CI_LOGS)
	$(MAKE) --no-print-directory -k -j $(CI_JOBS) TOP_TILE_VIEWS=$(TILE_ABSTRACT) ci-function ci-layout \
	  $(if $(filter 1,$(CI_TOP_PLACE)),ci-top-layout)
	@echo "ci: all steps passed"

ci-function: ci-mutants ci-coverage ci-xcheck
# The top's steps come first, so that the tile's abstract takes the first free job after tile-place:
# the top's synthesis and floorplan are the longest chain beside the mutants
ci-layout: ci-top-floorplan-checks ci-early-top ci-top-vt ci-tile-checks ci-tile-bad ci-early-tile ci-early-bad
ci-top-layout: ci-top-checks

# Benches first, then mutants
ci-bench:
	$(CI_STEP) bench -- $(MAKE) --no-print-directory bench

ci-mutants: ci-bench
	$(CI_STEP) mutants -- $(MAKE) --no-print-directory mutants

# Line and branch coverage of the frozen RTL
ci-coverage: ci-bench
	$(CI_STEP) coverage -- $(MAKE) --no-print-directory coverage

ci-xcheck:
	$(CI_STEP) xcheck -- $(MAKE) --no-print-directory -k xcheck-tile xcheck-top xcheck-bad

# Tile through placement, then its checks and bad cases

# The place report writes its notes for the RTL into the flow's scratch folder, which a clean checkout lacks
ci-tile-place:
	@mkdir -p $(TILE_SCRATCH)
	$(CI_STEP) tile-place -- $(MAKE) --no-print-directory tile-place

ci-tile-abstract: ci-tile-place
	$(CI_STEP) tile-abstract -- $(MAKE) --no-print-directory tile-abstract

ci-tile-checks: ci-tile-place
	$(CI_STEP) tile-checks -- $(MAKE) --no-print-directory -k tile-check placed-check scan-shift-tile

ci-tile-bad: ci-tile-place
	$(CI_STEP) tile-bad -- $(MAKE) --no-print-directory -k tile-check-bad placed-check-bad scan-shift-bad vt-share-bad

ci-early-tile: ci-tile-place
	$(CI_STEP) early-tile -- $(MAKE) --no-print-directory early-tile

ci-early-bad: ci-tile-place
	$(CI_STEP) early-bad -- $(MAKE) --no-print-directory early-bad

# Top synthesis on the tile's abstract, then its early checks
ci-top-synth: ci-tile-abstract
	$(CI_STEP) top-synth -- $(MAKE) --no-print-directory top-synth

ci-early-top: ci-top-synth
	$(CI_STEP) early-top -- $(MAKE) --no-print-directory early-top

ci-top-vt: ci-top-synth
	$(CI_STEP) top-vt -- $(MAKE) --no-print-directory vt-share-top

# The top's floorplan, with its pins and sample output registers placed as placement places them but
# without global placement, then the floorplan rules that need no placement, and their bad cases
ci-top-floorplan: ci-top-synth
	$(CI_STEP) top-floorplan -- $(MAKE) --no-print-directory top-floorplan $(TOP_FLOORPLAN_CI)

ci-top-floorplan-checks: ci-top-floorplan ci-tile-place
	$(CI_STEP) top-floorplan-checks -- $(MAKE) --no-print-directory -k top-floorplan-check top-floorplan-check-bad \
	  top-floorplan-tiles-check top-floorplan-tiles-check-bad

# Placed top, with the floorplan checks and the chains through the tiles. It waits for the floorplan
# step, which builds the same 2_floorplan.odb.
ci-top-place: ci-top-synth ci-top-floorplan
	$(CI_STEP) top-place -- $(MAKE) --no-print-directory top-place

ci-top-checks: ci-top-place
	$(CI_STEP) top-checks -- $(MAKE) --no-print-directory -k top-check top-check-bad top-placed-check \
	  top-placed-check-bad scan-shift-top

# Reset simulations of the RTL. Icarus cannot read the estimator's unpacked array parameters,
# so the top goes through Yosys first.
xcheck-tile:
	$(TILE_XCHECK) --work $(CI_WORK)/xcheck_tile

xcheck-top:
	python3 scripts/reset_xcheck.py --top hudson_dbc --elaborate --files $(TOP_RTL) \
	  --models $(CLOCK_GATE_MODEL) $(SRAM_MODELS) --clock clk_core --divided-clock clk_reg \
	  --reset rst_core_n rst_reg_n --watch $(TOP_CONTROLS) --cycles 400 --work $(CI_WORK)/xcheck_top

xcheck-bad:
	! $(TILE_XCHECK) --replace rtl/dbc_dither.sv=tests/cases/dbc_dither_unreset.sv \
	  --work $(CI_WORK)/xcheck_bad > $(CI_WORK)/xcheck_bad.log
	grep -q "dither_out is xx" $(CI_WORK)/xcheck_bad.log
	@echo "Bad case fails as expected"

# Placed tile: floorplan, legality and supply, scan shift
tile-check: $(TILE_ODB)
	$(ODB_PYTHON) scripts/check_tile_floorplan.py --odb $< --config flow/dbc_tile/config.mk

tile-check-bad: $(TILE_ODB)
	mkdir -p $(CI_WORK)/tile_bad
	! $(ODB_PYTHON) scripts/check_tile_floorplan.py --odb $< --config tests/cases/dbc_tile_bad_settings.mk \
	  > $(CI_WORK)/tile_bad/settings.log
	grep -q "FAIL layers: MAX_ROUTING_LAYER is M7" $(CI_WORK)/tile_bad/settings.log
	$(ODB_PYTHON) tests/cases/dbc_tile_bad_floorplan.py $< $(CI_WORK)/tile_bad/floorplan.odb
	! $(ODB_PYTHON) scripts/check_tile_floorplan.py --odb $(CI_WORK)/tile_bad/floorplan.odb \
	  --config flow/dbc_tile/config.mk > $(CI_WORK)/tile_bad/floorplan.log
	grep -q "FAIL utilization: " $(CI_WORK)/tile_bad/floorplan.log
	grep -q "FAIL pins: .*sample_out\[0\] on M4" $(CI_WORK)/tile_bad/floorplan.log
	grep -q "FAIL twins: .*scan_out\[2\]" $(CI_WORK)/tile_bad/floorplan.log
	grep -q "FAIL clock: clk_core" $(CI_WORK)/tile_bad/floorplan.log
	grep -q "FAIL scan: chain 1 " $(CI_WORK)/tile_bad/floorplan.log
	@echo "Bad cases fail as expected"

placed-check: $(TILE_ODB)
	PLACED_ODB=$< openroad -exit -no_splash scripts/check_placed.tcl

placed-check-bad: $(TILE_ODB)
	mkdir -p $(CI_WORK)/placed_bad
	$(ODB_PYTHON) tests/cases/dbc_tile_illegal_macro.py $< $(CI_WORK)/placed_bad/macro.odb
	! PLACED_ODB=$(CI_WORK)/placed_bad/macro.odb openroad -exit -no_splash scripts/check_placed.tcl \
	  > $(CI_WORK)/placed_bad/macro.log
	grep -q "FAIL placement: " $(CI_WORK)/placed_bad/macro.log
	$(ODB_PYTHON) tests/cases/dbc_tile_open_supply.py $< $(CI_WORK)/placed_bad/supply.odb
	! PLACED_ODB=$(CI_WORK)/placed_bad/supply.odb openroad -exit -no_splash scripts/check_placed.tcl \
	  > $(CI_WORK)/placed_bad/supply.log
	grep -q "FAIL supply: .* supply pins on no supply net" $(CI_WORK)/placed_bad/supply.log
	@echo "Bad cases fail as expected"

scan-shift-tile: $(TILE_NETLIST)
	$(TILE_SHIFT) --netlist $< --work $(CI_WORK)/scan_shift_tile

scan-shift-bad: $(TILE_NETLIST)
	mkdir -p $(CI_WORK)/scan_shift_bad
	python3 tests/cases/dbc_tile_scan_enable_tie.py $< $(CI_WORK)/scan_shift_bad/dbc_tile.v
	! $(TILE_SHIFT) --netlist $(CI_WORK)/scan_shift_bad/dbc_tile.v --work $(CI_WORK)/scan_shift_bad \
	  > $(CI_WORK)/scan_shift_bad.log
	grep -q "did not come out of every chain" $(CI_WORK)/scan_shift_bad.log
	@echo "Bad case fails as expected"

# Early sign-off of both levels, and of the tile with each broken SDC in a copy of the project
early-tile: $(TILE_ODB)
	signoff run signoff/dbc_tile.toml -j $(SIGNOFF_CORES) --early $< --out $(SIGNOFF_OUT)/early_tile

# The top takes the views that its flow took: in CI, the placed tile's abstract
early-top:
	signoff run signoff/hudson_dbc.toml -j $(SIGNOFF_CORES) -D tile_views=$(TOP_TILE_VIEWS) -D variant=$(TOP_FLOW_VARIANT) --early $(TOP_RESULTS)/1_synth.v \
	  --out $(SIGNOFF_OUT)/early_top

EARLY_BAD := $(CI_WORK)/early_bad

early-bad: early-bad-unconstrained early-bad-unmatched
	grep -q "fail endpoints/func: 16 endpoints are unconstrained" $(EARLY_BAD)/unconstrained.log
	grep -q "fail read/func: .*port 'strobe_input' not found" $(EARLY_BAD)/unmatched.log
	@echo "Bad cases fail as expected"

early-bad-%: $(TILE_ODB)
	rm -rf $(EARLY_BAD)/$* && mkdir -p $(EARLY_BAD)/$*
	rsync -a --exclude .git --exclude build ./ $(EARLY_BAD)/$*/
	patch -s -p1 -d $(EARLY_BAD)/$* < tests/cases/dbc_tile_$*.patch
	! (cd $(EARLY_BAD)/$* && signoff run signoff/dbc_tile.toml -j $(SIGNOFF_CORES) --early $(abspath $<) \
	  --out $(abspath $(EARLY_BAD))/$*.out) > $(EARLY_BAD)/$*.log
	grep -q "^SIGNOFF FAIL" $(EARLY_BAD)/$*.log

# Routed tile with its cells coloured by unit, for the run records
TILE_FIGURES := build/dbc_tile/figures

tile-picture: $(TILE_RESULTS)/6_final.odb
	mkdir -p $(TILE_FIGURES)
	$(ODB_PYTHON) scripts/tile_units.py --odb $< --out $(TILE_FIGURES)/tile_units.tsv
	klayout -zz -rd outlines=$(TILE_FIGURES)/tile_units.tsv -rd image=$(TILE_FIGURES)/tile_units.png \
	  -r scripts/tile_units_image.py

# SLVT share of the top (the tile flow checks its own at synthesis and placement)
vt-share-top:
	python3 scripts/vt_share.py --max-slvt $(SLVT_MAX) $(TOP_RESULTS)/1_2_yosys.v
	$(if $(wildcard $(TOP_NETLIST)),python3 scripts/vt_share.py --max-slvt $(SLVT_MAX) $(TOP_NETLIST))

vt-share-bad:
	! python3 scripts/vt_share.py --max-slvt $(SLVT_MAX) tests/cases/slvt_heavy.v
	@echo "Bad case fails as expected"

# Placed top: tile pin twins, channels and tile utilization, and the chains through the tiles
top-placed-check: $(TOP_PLACED) $(TILE_ODB)
	$(ODB_PYTHON) scripts/check_top_placed.py --odb $< --tile-odb $(TILE_ODB)

top-placed-check-bad: $(TOP_PLACED) $(TILE_ODB)
	mkdir -p $(CI_WORK)/top_bad
	$(ODB_PYTHON) tests/cases/hudson_dbc_bad_tiles.py $< $(CI_WORK)/top_bad/tiles.odb
	! $(ODB_PYTHON) scripts/check_top_placed.py --odb $(CI_WORK)/top_bad/tiles.odb --tile-odb $(TILE_ODB) \
	  > $(CI_WORK)/top_bad/tiles.log
	grep -q "FAIL twins: .*u_tile_a2" $(CI_WORK)/top_bad/tiles.log
	grep -q "FAIL channels: .*east of u_tile_a1" $(CI_WORK)/top_bad/tiles.log
	@echo "Bad case fails as expected"

# The top's floorplan before placement: 2_floorplan.odb with the pins placed and the sample output
# registers and reset synchronizers placed by the flow's own outputs.tcl (scripts/place_outputs.tcl)
$(TOP_FLOORPLAN_CI): $(TOP_RESULTS)/2_floorplan.odb scripts/place_outputs.tcl flow/hudson_dbc/outputs.tcl
	mkdir -p $(dir $@)
	$(TOP_MAKE) run RUN_SCRIPT=$(CURDIR)/scripts/place_outputs.tcl RUN_LOG_NAME_STEM=ci_place_outputs \
	  HUDSON_CI_INPUT=$(abspath $<) HUDSON_CI_OUTPUT=$(abspath $@)

# The top's floorplan rules on that database; the rules that need placement are printed as not checked
TOP_FLOORPLAN_BAD := $(CI_WORK)/top_floorplan_bad

top-floorplan-check: $(TOP_FLOORPLAN_CI)
	$(TOP_CHECK) --stage floorplan --odb $< --config flow/hudson_dbc/config.mk

# The bad cases of top-check-bad, but for the cut of scan chain 8: the flow stitches the hub's chains
# (flow/hudson_dbc/scan.tcl) after global placement, so the floorplan has no chain 8 to cut, and the
# check leaves the hub's chains to the placed check, which it must say
top-floorplan-check-bad: $(TOP_FLOORPLAN_CI)
	mkdir -p $(TOP_FLOORPLAN_BAD)
	! $(TOP_CHECK) --stage floorplan --odb $< --config tests/cases/hudson_dbc_bad_settings.mk \
	  > $(TOP_FLOORPLAN_BAD)/settings.log
	grep -q "FAIL layers: MAX_ROUTING_LAYER" $(TOP_FLOORPLAN_BAD)/settings.log
	grep -q "FAIL utilization: PLACE_DENSITY" $(TOP_FLOORPLAN_BAD)/settings.log
	$(ODB_PYTHON) tests/cases/hudson_dbc_bad_floorplan.py $< $(TOP_FLOORPLAN_BAD)/bad.odb
	! $(TOP_CHECK) --stage floorplan --odb $(TOP_FLOORPLAN_BAD)/bad.odb --config flow/hudson_dbc/config.mk \
	  > $(TOP_FLOORPLAN_BAD)/floorplan.log
	grep -q "FAIL orientation: u_tile_a4 is R0" $(TOP_FLOORPLAN_BAD)/floorplan.log
	grep -q "FAIL notch: 1 rows in the notch" $(TOP_FLOORPLAN_BAD)/floorplan.log
	grep -q "FAIL notch: 1 instances in the notch" $(TOP_FLOORPLAN_BAD)/floorplan.log
	grep -q "FAIL pins: .*smp_valid not on the north edge" $(TOP_FLOORPLAN_BAD)/floorplan.log
	grep -q "^NOT CHECKED scan: the hub's scan chains 8 and 9" $(TOP_FLOORPLAN_BAD)/floorplan.log
	@echo "Bad cases fail as expected"

# Tile pin twins, channels and tile utilization: the tiles are fixed from the floorplan on
top-floorplan-tiles-check: $(TOP_FLOORPLAN_CI) $(TILE_ODB)
	$(ODB_PYTHON) scripts/check_top_placed.py --odb $< --tile-odb $(TILE_ODB)

top-floorplan-tiles-check-bad: $(TOP_FLOORPLAN_CI) $(TILE_ODB)
	mkdir -p $(TOP_FLOORPLAN_BAD)
	$(ODB_PYTHON) tests/cases/hudson_dbc_bad_tiles.py $< $(TOP_FLOORPLAN_BAD)/tiles.odb
	! $(ODB_PYTHON) scripts/check_top_placed.py --odb $(TOP_FLOORPLAN_BAD)/tiles.odb --tile-odb $(TILE_ODB) \
	  > $(TOP_FLOORPLAN_BAD)/tiles.log
	grep -q "FAIL twins: .*u_tile_a2" $(TOP_FLOORPLAN_BAD)/tiles.log
	grep -q "FAIL channels: .*east of u_tile_a1" $(TOP_FLOORPLAN_BAD)/tiles.log
	@echo "Bad case fails as expected"

$(TOP_NETLIST): $(TOP_PLACED)
	mkdir -p $(dir $@)
	NETLIST_ODB=$< NETLIST_OUT=$@ openroad -exit -no_splash scripts/write_placed_netlist.tcl

# Every chain through the routed netlists of both levels, and the SLVT share of each
TILE_FINAL_NETLIST = $(TILE_RESULTS)/6_final.v
TOP_FINAL_NETLIST = $(TOP_RESULTS)/6_final.v

scan-shift-final: $(TOP_FINAL_NETLIST) $(TILE_FINAL_NETLIST)
	python3 scripts/scan_shift.py --netlist $(TOP_FINAL_NETLIST) --netlist $(TILE_FINAL_NETLIST) --top hudson_dbc \
	  --chains 0-9 --clocks clk_core,clk_reg --models $(CLOCK_GATE_MODEL) $(SRAM_MODELS) --simulator verilator \
	  --work build/signoff/scan_shift_final

vt-share-final: $(TOP_FINAL_NETLIST) $(TILE_FINAL_NETLIST)
	python3 scripts/vt_share.py --max-slvt $(SLVT_MAX) $(TILE_FINAL_NETLIST)
	python3 scripts/vt_share.py --max-slvt $(SLVT_MAX) $(TOP_FINAL_NETLIST)

# The hub's chains alone, with the tiles left empty, for a top placed without a tile netlist
scan-shift-hub: $(TOP_NETLIST)
	python3 scripts/scan_shift.py --netlist $(TOP_NETLIST) --top hudson_dbc --chains 8,9 --clocks clk_core,clk_reg \
	  --stub dbc_tile --models $(CLOCK_GATE_MODEL) $(SRAM_MODELS) --simulator verilator \
	  --work $(CI_WORK)/scan_shift_hub

scan-shift-top: $(TOP_NETLIST) $(TILE_NETLIST)
	python3 scripts/scan_shift.py --netlist $(TOP_NETLIST) --netlist $(TILE_NETLIST) --top hudson_dbc --chains 0-9 \
	  --clocks clk_core,clk_reg --models $(CLOCK_GATE_MODEL) $(SRAM_MODELS) --simulator verilator \
	  --work $(CI_WORK)/scan_shift_top
