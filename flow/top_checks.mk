# Flat timing, tile view agreement and top clock checks

TOP_CHECKS_DIR := build/top_checks
FLAT_TOP_NETLIST ?= $(TOP_RESULTS)/6_final.v
FLAT_TOP_SPEF ?= $(TOP_RESULTS)/6_final.spef
FLAT_TILE_NETLIST ?= build/dbc_tile/results/asap7/dbc_tile/base/6_final.v
FLAT_TILE_SPEF ?= build/dbc_tile/results/asap7/dbc_tile/base/6_final.spef
FLAT_TILE_VIEWS ?= build/dbc_tile/views
FLAT_VIEW_slow := dbc_tile_ss.lib
FLAT_VIEW_typical := dbc_tile_tt.lib
FLAT_VIEW_fast := dbc_tile_ff.lib
FLAT_SRAM_LIB ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib
FLAT_THREADS := 2
FLAT_INPUTS = $(wildcard $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF) $(FLAT_TILE_NETLIST) $(FLAT_TILE_SPEF)) \
  scripts/flat_timing.tcl constraints/hudson_dbc.sdc

# The platform's standard-cell libraries of a corner, as the top's flow lists them
FLAT_CORNER_LIBS_slow := WC_NLDM_LIB_FILES
FLAT_CORNER_LIBS_typical := TC_NLDM_LIB_FILES
FLAT_CORNER_LIBS_fast := BC_NLDM_LIB_FILES
FLAT_LIBS = $(shell MAKEFLAGS= $(MAKE) -s -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/hudson_dbc/config.mk \
  print-$(FLAT_CORNER_LIBS_$(1)) | sed 's/^[^:]*: //')

# Environment of one session at a corner
FLAT_ENV = FLAT_CORNER=$(1) $(FLAT_CORNER_LIBS_$(1))="$(call FLAT_LIBS,$(1))" FLAT_SRAM_LIB=$(FLAT_SRAM_LIB) \
  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
  FLAT_TILE_NETLIST=$(FLAT_TILE_NETLIST) FLAT_TILE_SPEF=$(FLAT_TILE_SPEF)

# The reference registers of the port budgets in a mode at a corner, as the top chooses them when timed
# with the tile's view; flat timing counts its budgets from the same registers
FLAT_REFERENCE = DBC_REFERENCE_PINS="$$(cat $(TOP_CHECKS_DIR)/reference_$(1)-$(2).txt)"

# Run a script with its environment, log everything and show the progress lines
FLAT_RUN = @$(2) sta -threads $(FLAT_THREADS) -no_splash -exit scripts/$(1).tcl 2>&1 | tee $(TOP_CHECKS_DIR)/$(3).log \
  | grep -E --line-buffered '^(Error|[a-z_]+\.tcl: )'; test $${PIPESTATUS[0]} -eq 0

FLAT_CASES := func-slow func-fast shift-slow shift-fast
AGREE_CORNERS := slow fast
CLOCK_CORNERS := slow typical

.PHONY: flat-timing flat-timing-bad view-agreement view-agreement-bad top-clock-check top-clock-check-bad \
  $(addprefix flat-timing-,$(FLAT_CASES)) $(addprefix view-agreement-,$(AGREE_CORNERS)) \
  $(addprefix top-clock-check-,$(CLOCK_CORNERS))

# Reference registers, from the top timed with the tile's view (reference_MODE-CORNER.txt)
$(TOP_CHECKS_DIR)/reference_%.txt: $(FLAT_INPUTS) scripts/port_reference.tcl
	@mkdir -p $(TOP_CHECKS_DIR)
	$(call FLAT_RUN,port_reference,$(call FLAT_ENV,$(word 2,$(subst -, ,$*))) SIGNOFF_MODE=$(word 1,$(subst -, ,$*)) \
	  AGREE_TILE_LIB=$(FLAT_TILE_VIEWS)/$(FLAT_VIEW_$(word 2,$(subst -, ,$*))) REFERENCE_FILE=$@,reference_$*)

# Flat timing: setup at slow, hold at slow and fast, in both modes
flat-timing: $(addprefix flat-timing-,$(FLAT_CASES))

$(addprefix flat-timing-,$(FLAT_CASES)): flat-timing-%: $(TOP_CHECKS_DIR)/reference_%.txt
	@mkdir -p $(TOP_CHECKS_DIR)
	$(call FLAT_RUN,flat_timing,$(call FLAT_ENV,$(word 2,$(subst -, ,$*))) SIGNOFF_MODE=$(word 1,$(subst -, ,$*)) \
	  $(call FLAT_REFERENCE,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*))),flat_timing_$(subst -,_,$*))

# One tile's parasitics left out
flat-timing-bad: $(TOP_CHECKS_DIR)/reference_func-slow.txt
	mkdir -p $(TOP_CHECKS_DIR)/bad
	@! $(call FLAT_ENV,slow) $(call FLAT_REFERENCE,func,slow) FLAT_SKIP_TILE_SPEF=u_tile_a3 FLAT_REPORT=$(TOP_CHECKS_DIR)/bad/flat_timing.rpt \
	  sta -threads $(FLAT_THREADS) -no_splash -exit scripts/flat_timing.tcl > $(TOP_CHECKS_DIR)/bad/flat_timing.log 2>&1
	grep "^FAIL parasitics: .* drivers unannotated" $(TOP_CHECKS_DIR)/bad/flat_timing.rpt
	@echo "Bad case fails as expected"

# View agreement: the flat slacks of each tile pin first, then the top timed with the tile's view
view-agreement: $(addprefix view-agreement-,$(AGREE_CORNERS))

$(addprefix view-agreement-,$(AGREE_CORNERS)): view-agreement-%: $(TOP_CHECKS_DIR)/agreement_flat_%.tsv
	$(call FLAT_RUN,view_agreement,$(call FLAT_ENV,$*) SIGNOFF_MODE=func AGREE_FLAT_TABLE=$< \
	  AGREE_TILE_LIB=$(FLAT_TILE_VIEWS)/$(FLAT_VIEW_$*),view_agreement_$*)

$(TOP_CHECKS_DIR)/agreement_flat_%.tsv: $(FLAT_INPUTS) scripts/view_agreement.tcl $(TOP_CHECKS_DIR)/reference_func-%.txt
	@mkdir -p $(TOP_CHECKS_DIR)
	$(call FLAT_RUN,view_agreement,$(call FLAT_ENV,$*) $(call FLAT_REFERENCE,func,$*) SIGNOFF_MODE=func AGREE_SIDE=flat \
	  AGREE_FLAT_TABLE=$@,agreement_flat_$*)

# The slow view with every delay and constraint scaled by 1.2
view-agreement-bad: $(TOP_CHECKS_DIR)/agreement_flat_slow.tsv
	mkdir -p $(TOP_CHECKS_DIR)/bad
	perl -pe 's/(\d+\.\d+)/sprintf("%.5f", $$1 * 1.2)/ge if /values\(/' $(FLAT_TILE_VIEWS)/$(FLAT_VIEW_slow) \
	  > $(TOP_CHECKS_DIR)/bad/dbc_tile_ss_scaled.lib
	@! $(call FLAT_ENV,slow) SIGNOFF_MODE=func AGREE_FLAT_TABLE=$< AGREE_TILE_LIB=$(TOP_CHECKS_DIR)/bad/dbc_tile_ss_scaled.lib \
	  AGREE_REPORT=$(TOP_CHECKS_DIR)/bad/view_agreement.rpt sta -threads $(FLAT_THREADS) -no_splash -exit \
	  scripts/view_agreement.tcl > $(TOP_CHECKS_DIR)/bad/view_agreement.log 2>&1
	grep "^FAIL setup: .* pins differ by more than" $(TOP_CHECKS_DIR)/bad/view_agreement.rpt
	@echo "Bad case fails as expected"

# Clock arrival at the tiles' flops, judged at slow and typical
top-clock-check: $(addprefix top-clock-check-,$(CLOCK_CORNERS))

$(addprefix top-clock-check-,$(CLOCK_CORNERS)): top-clock-check-%: $(TOP_CHECKS_DIR)/reference_func-%.txt
	@mkdir -p $(TOP_CHECKS_DIR)
	$(call FLAT_RUN,top_clock_check,$(call FLAT_ENV,$*) $(call FLAT_REFERENCE,func,$*),top_clock_check_$*)

# A skew limit of 1 ps, and 1 ps between the tile clock pins
top-clock-check-bad: $(TOP_CHECKS_DIR)/reference_func-slow.txt
	mkdir -p $(TOP_CHECKS_DIR)/bad
	@! $(call FLAT_ENV,slow) $(call FLAT_REFERENCE,func,slow) CLOCK_MAX_SKEW_PS=1 CLOCK_MAX_TILE_SPREAD_PS=1 \
	  CLOCK_REPORT=$(TOP_CHECKS_DIR)/bad/top_clock_check.rpt \
	  sta -threads $(FLAT_THREADS) -no_splash -exit scripts/top_clock_check.tcl > $(TOP_CHECKS_DIR)/bad/top_clock_check.log 2>&1
	grep "^FAIL skew: " $(TOP_CHECKS_DIR)/bad/top_clock_check.rpt
	grep "^FAIL tile clock spread: " $(TOP_CHECKS_DIR)/bad/top_clock_check.rpt
	@echo "Bad case fails as expected"
