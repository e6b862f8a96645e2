# Hand-off set for chip integration

HANDOFF_DIR := build/handoff
HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_STAMPS := $(HANDOFF_WORK)/stamps
HANDOFF_RECORDS := $(HANDOFF_WORK)/records
HANDOFF_LOGS := $(HANDOFF_WORK)/logs
HANDOFF_CHECKS := $(HANDOFF_WORK)/checks
HANDOFF_TILE := $(HANDOFF_DIR)/dbc_tile
HANDOFF_TOP := $(HANDOFF_DIR)/hudson_dbc
HANDOFF_THREADS := 4
HANDOFF_TILE_COUNT := 16

HANDOFF_STAMP := flow/common/content_stamp.sh
HANDOFF_OPENROAD := openroad -no_splash -exit -threads $(HANDOFF_THREADS)
HANDOFF_ODB_PYTHON := openroad -python -exit -no_splash -threads $(HANDOFF_THREADS)
HANDOFF_MANIFEST := python3 scripts/handoff_manifest.py

# Final results of both levels. They are named by paths that no flow rule makes, so that a missing
# file stops make and never starts a flow stage.
HANDOFF_TILE_FINAL := build/dbc_tile/results/asap7/dbc_tile/base
HANDOFF_TOP_FINAL = build/hudson_dbc/results/asap7/hudson_dbc/$(TOP_FLOW_VARIANT)
HANDOFF_TILE_ODB := $(HANDOFF_TILE_FINAL)/6_final.odb
HANDOFF_TILE_GDS := $(HANDOFF_TILE_FINAL)/6_final.gds
HANDOFF_TOP_ODB = $(HANDOFF_TOP_FINAL)/6_final.odb
HANDOFF_TOP_GDS = $(HANDOFF_TOP_FINAL)/6_final.gds
HANDOFF_TILE_VIEWS = $(patsubst $(TOP_ROOT)/%,%,$(TOP_TILE_VIEWS))
HANDOFF_TILE_VIEW_FILES = $(addprefix $(HANDOFF_TILE_VIEWS)/,dbc_tile.lef dbc_tile_ss.lib dbc_tile_tt.lib dbc_tile_ff.lib)
HANDOFF_TOP_SYNTH_STAMP = build/hudson_dbc/stamps/$(TOP_FLOW_VARIANT)/synth.sha256
HANDOFF_TOP_SYNTH_LOGS = build/hudson_dbc/logs/asap7/hudson_dbc/$(TOP_FLOW_VARIANT)
HANDOFF_SIGNOFF_TILE := build/signoff/dbc_tile
# Sign-off writes the base variant to its default folder, and other variants to one named after them
HANDOFF_SIGNOFF_TOP = build/signoff/hudson_dbc$(if $(filter-out base,$(TOP_FLOW_VARIANT)),_$(TOP_FLOW_VARIANT))

# Platform files and the files that the constraints source
HANDOFF_PLATFORM := $(FLOW_HOME)/platforms/asap7
HANDOFF_RCX_RULES := $(HANDOFF_PLATFORM)/rcx_patterns.rules
HANDOFF_LAYER_MAP := $(HANDOFF_PLATFORM)/KLayout/asap7.lyt
HANDOFF_TILE_RC := $(HANDOFF_PLATFORM)/setRC.tcl
HANDOFF_TOP_RC := $(HANDOFF_PLATFORM)/setRC.tcl flow/hudson_dbc/final_rc.tcl
HANDOFF_SOURCED := $(shell sed -n 's/^source \(\/[^ ]*\)$$/\1/p' constraints/dbc_tile.sdc constraints/hudson_dbc.sdc | sort -u)

# Flow settings, looked up once
HANDOFF_SETTING = $(or $(HANDOFF_SETTING_$(1)_$(2)),$(eval HANDOFF_SETTING_$(1)_$(2) := $(shell MAKEFLAGS= \
  $(MAKE) -s -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk print-$(2) | sed 's/^[^:]*: //'))$(HANDOFF_SETTING_$(1)_$(2)))

# Corners and their libraries. The SRAM has a typical view alone, which serves every corner.
HANDOFF_CORNER_ss := slow
HANDOFF_CORNER_tt := typical
HANDOFF_CORNER_ff := fast
HANDOFF_SUFFIX_slow := ss
HANDOFF_SUFFIX_typical := tt
HANDOFF_SUFFIX_fast := ff
HANDOFF_CELLS_slow := WC_NLDM_LIB_FILES
HANDOFF_CELLS_typical := TC_NLDM_LIB_FILES
HANDOFF_CELLS_fast := BC_NLDM_LIB_FILES
HANDOFF_TILE_LIBS = $(call HANDOFF_SETTING,dbc_tile,$(HANDOFF_CELLS_$(1)))
HANDOFF_TOP_LIBS = $(call HANDOFF_SETTING,hudson_dbc,$(HANDOFF_CELLS_$(1))) \
  $(HANDOFF_TILE_VIEWS)/dbc_tile_$(HANDOFF_SUFFIX_$(1)).lib $(call HANDOFF_SETTING,hudson_dbc,SRAM_LIB)
HANDOFF_TOP_MACRO_LIBS = $(HANDOFF_TILE_VIEWS)/dbc_tile_ss.lib $(HANDOFF_TILE_VIEWS)/dbc_tile_tt.lib \
  $(HANDOFF_TILE_VIEWS)/dbc_tile_ff.lib $(call HANDOFF_SETTING,hudson_dbc,SRAM_LIB)

# Notch of the top's floorplan
HANDOFF_NOTCH = $(shell tclsh flow/hudson_dbc/slot_grid.tcl notch $(HANDOFF_TILE_VIEWS)/dbc_tile.lef)

# Session log and progress lines
HANDOFF_LOG = 2>&1 | tee $(HANDOFF_LOGS)/$(1).log | grep -E --line-buffered '^(Error|\[ERROR|FAIL|handoff_|result |[a-z]+: )'; \
  test $${PIPESTATUS[0]} -eq 0

# Views and their records
HANDOFF_VIEWS = $(addprefix dbc_tile/,dbc_tile.gds dbc_tile.lef dbc_tile_ss.lib dbc_tile_tt.lib dbc_tile_ff.lib \
  dbc_tile.v dbc_tile.spef dbc_tile_func.sdc dbc_tile_shift.sdc) \
  $(addprefix hudson_dbc/,hudson_dbc.gds hudson_dbc.lef hudson_dbc_ss.lib hudson_dbc_tt.lib hudson_dbc_ff.lib \
  hudson_dbc.v hudson_dbc.spef hudson_dbc_func.sdc hudson_dbc_shift.sdc)
HANDOFF_RECORD_FILES := $(addprefix $(HANDOFF_RECORDS)/,$(addsuffix .tsv,layout tile_views tile_parasitics \
  top_parasitics tile_sdc_func tile_sdc_shift top_sdc_func top_sdc_shift top_lef top_liberty_ss top_liberty_tt \
  top_liberty_ff))

.PHONY: handoff handoff-bad handoff-force

# Name the stamps of the pattern rules, since make would delete them as intermediate files
HANDOFF_PATTERN_STAMPS := $(addprefix $(HANDOFF_STAMPS)/,$(addsuffix .sha256,tile_sdc_func tile_sdc_shift top_sdc_func \
  top_sdc_shift top_liberty_ss top_liberty_tt top_liberty_ff))
$(HANDOFF_PATTERN_STAMPS):

handoff-force:

# Stamps of the source databases. A view's stamp takes its sources' stamps and its own inputs and is
# rewritten only on a change of content, so that a view is written again only then. Each level
# needs its sign-off folder, which the checks compare with.
$(HANDOFF_STAMPS)/tile_odb.sha256: handoff-force | $(HANDOFF_TILE_ODB) $(HANDOFF_SIGNOFF_TILE)/report.json
	@$(HANDOFF_STAMP) $@ $(HANDOFF_TILE_ODB)

$(HANDOFF_STAMPS)/tile_gds.sha256: handoff-force | $(HANDOFF_TILE_GDS) $(HANDOFF_SIGNOFF_TILE)/report.json
	@$(HANDOFF_STAMP) $@ $(HANDOFF_TILE_GDS)

$(HANDOFF_STAMPS)/top_odb.sha256: handoff-force | $(HANDOFF_TOP_ODB) $(HANDOFF_SIGNOFF_TOP)/report.json
	@$(HANDOFF_STAMP) $@ $(HANDOFF_TOP_ODB)

$(HANDOFF_STAMPS)/top_gds.sha256: handoff-force | $(HANDOFF_TOP_GDS) $(HANDOFF_SIGNOFF_TOP)/report.json
	@$(HANDOFF_STAMP) $@ $(HANDOFF_TOP_GDS)

# Stamps of the views
$(HANDOFF_STAMPS)/layout.sha256: $(HANDOFF_STAMPS)/top_gds.sha256 $(HANDOFF_STAMPS)/tile_gds.sha256 handoff-force
	@$(HANDOFF_STAMP) $@ --text "$$(cat $(filter %.sha256,$^)) $(HANDOFF_NOTCH) $(HANDOFF_TILE_COUNT)" scripts/handoff_gds_check.py

$(HANDOFF_STAMPS)/tile_views.sha256: $(HANDOFF_STAMPS)/top_odb.sha256 handoff-force | $(HANDOFF_TILE_VIEW_FILES) \
  $(HANDOFF_TOP_SYNTH_STAMP) $(HANDOFF_TOP_SYNTH_LOGS)/1_2_yosys.log $(HANDOFF_TOP_SYNTH_LOGS)/1_synth.log
	@$(HANDOFF_STAMP) $@ --text "$$(cat $<) $(TOP_DONT_USE) $(call HANDOFF_SETTING,hudson_dbc,TECH_LEF)" \
	  $(HANDOFF_TILE_VIEW_FILES) $(HANDOFF_TOP_SYNTH_STAMP) $(HANDOFF_TOP_SYNTH_LOGS)/1_2_yosys.log \
	  $(HANDOFF_TOP_SYNTH_LOGS)/1_synth.log $(TOP_RTL_FILES) $(TOP_VIEW_FILES) $(TOP_SYNTH_INPUTS) \
	  scripts/handoff_synth_stamp.sh scripts/handoff_tile_master.py

$(HANDOFF_STAMPS)/tile_parasitics.sha256: $(HANDOFF_STAMPS)/tile_odb.sha256 handoff-force
	@$(HANDOFF_STAMP) $@ --text "$$(cat $<) $(call HANDOFF_TILE_LIBS,slow)" scripts/handoff_parasitics.tcl \
	  $(HANDOFF_TILE_RC) $(HANDOFF_RCX_RULES)

$(HANDOFF_STAMPS)/top_parasitics.sha256: $(HANDOFF_STAMPS)/top_odb.sha256 handoff-force
	@$(HANDOFF_STAMP) $@ --text "$$(cat $<) $(call HANDOFF_TOP_LIBS,slow)" scripts/handoff_parasitics.tcl \
	  $(HANDOFF_TOP_RC) $(HANDOFF_RCX_RULES)

$(HANDOFF_STAMPS)/tile_spef_check.sha256: $(HANDOFF_STAMPS)/tile_parasitics.sha256 handoff-force
	@$(HANDOFF_STAMP) $@ --text "$$(cat $<)" scripts/handoff_spef_check.sh \
	  $(addprefix $(HANDOFF_SIGNOFF_TILE)/parasitics/,SS.spef TT.spef FF.spef)

$(HANDOFF_STAMPS)/top_spef_check.sha256: $(HANDOFF_STAMPS)/top_parasitics.sha256 handoff-force
	@$(HANDOFF_STAMP) $@ --text "$$(cat $<)" scripts/handoff_spef_check.sh \
	  $(addprefix $(HANDOFF_SIGNOFF_TOP)/parasitics/,SS.spef TT.spef FF.spef)

$(HANDOFF_STAMPS)/tile_sdc_%.sha256: $(HANDOFF_STAMPS)/tile_parasitics.sha256 handoff-force
	@$(HANDOFF_STAMP) $@ --text "$$(cat $<) $* $(foreach corner,slow typical fast,$(call HANDOFF_TILE_LIBS,$(corner)))" \
	  scripts/handoff_sdc.tcl scripts/handoff_sdc_check.py constraints/dbc_tile.sdc $(HANDOFF_SOURCED) \
	  $(foreach corner,SS TT FF,$(HANDOFF_SIGNOFF_TILE)/timing/$*/$(corner)/effective.sdc)

$(HANDOFF_STAMPS)/top_sdc_%.sha256: $(HANDOFF_STAMPS)/top_parasitics.sha256 handoff-force
	@$(HANDOFF_STAMP) $@ --text "$$(cat $<) $* $(foreach corner,slow typical fast,$(call HANDOFF_TOP_LIBS,$(corner)))" \
	  scripts/handoff_sdc.tcl scripts/handoff_sdc_check.py constraints/hudson_dbc.sdc $(HANDOFF_SOURCED) \
	  $(HANDOFF_TOP_MACRO_LIBS) $(foreach corner,SS TT FF,$(HANDOFF_SIGNOFF_TOP)/timing/$*/$(corner)/effective.sdc)

$(HANDOFF_STAMPS)/top_lef.sha256: $(HANDOFF_STAMPS)/top_odb.sha256 $(HANDOFF_STAMPS)/top_gds.sha256 handoff-force
	@$(HANDOFF_STAMP) $@ --text "$$(cat $(filter %.sha256,$^)) $(HANDOFF_NOTCH) $(call HANDOFF_SETTING,hudson_dbc,TECH_LEF)" \
	  scripts/handoff_lef.py scripts/handoff_lef_check.py $(HANDOFF_LAYER_MAP)

$(HANDOFF_STAMPS)/top_liberty_%.sha256: $(HANDOFF_STAMPS)/top_parasitics.sha256 handoff-force
	@$(HANDOFF_STAMP) $@ --text "$$(cat $<) $* $(call HANDOFF_TOP_LIBS,$(HANDOFF_CORNER_$*))" scripts/handoff_liberty.tcl \
	  constraints/hudson_dbc.sdc $(HANDOFF_SOURCED) $(HANDOFF_TOP_MACRO_LIBS)

# GDS of both levels
$(HANDOFF_RECORDS)/layout.tsv: $(HANDOFF_STAMPS)/layout.sha256
	@mkdir -p $(HANDOFF_TILE) $(HANDOFF_TOP) $(HANDOFF_RECORDS) $(HANDOFF_CHECKS) $(HANDOFF_LOGS)
	cp $(HANDOFF_TILE_GDS) $(HANDOFF_TILE)/dbc_tile.gds
	cp $(HANDOFF_TOP_GDS) $(HANDOFF_TOP)/hudson_dbc.gds
	@echo "handoff: tile cell and notch in the top GDS"
	@klayout -zz -rd top_gds=$(HANDOFF_TOP)/hudson_dbc.gds -rd tile_gds=$(HANDOFF_TILE)/dbc_tile.gds \
	  -rd notch="$(HANDOFF_NOTCH)" -rd tiles=$(HANDOFF_TILE_COUNT) -rd report=$(HANDOFF_CHECKS)/layout.txt \
	  -r scripts/handoff_gds_check.py $(call HANDOFF_LOG,layout)
	@$(HANDOFF_MANIFEST) record --root $(HANDOFF_DIR) --out $@ dbc_tile/dbc_tile.gds $(HANDOFF_TILE_GDS) \
	  hudson_dbc/hudson_dbc.gds $(HANDOFF_TOP_GDS)

# Tile LEF and Liberty. The top's synthesis stamp is recomputed from them and the tile master in the
# top's final database is compared with the LEF, which proves them the files the top was built with.
$(HANDOFF_RECORDS)/tile_views.tsv: $(HANDOFF_STAMPS)/tile_views.sha256
	@mkdir -p $(HANDOFF_TILE) $(HANDOFF_RECORDS) $(HANDOFF_CHECKS) $(HANDOFF_LOGS)
	@echo "handoff: top synthesis stamp from the tile views"
	@scripts/handoff_synth_stamp.sh $(HANDOFF_TOP_SYNTH_STAMP) $(HANDOFF_TOP_SYNTH_LOGS) $(TOP_ROOT) $(TOP_TILE_VIEWS) \
	  "$(TOP_DONT_USE)" $(HANDOFF_CHECKS)/tile_views_stamp.txt $(TOP_RTL_FILES) $(TOP_VIEW_FILES) $(TOP_SYNTH_INPUTS) \
	  $(call HANDOFF_LOG,tile_views_stamp)
	@echo "handoff: tile master of the top against the tile LEF"
	@$(HANDOFF_ODB_PYTHON) scripts/handoff_tile_master.py --top-odb $(HANDOFF_TOP_ODB) \
	  --tech-lef $(call HANDOFF_SETTING,hudson_dbc,TECH_LEF) --lef $(HANDOFF_TILE_VIEWS)/dbc_tile.lef \
	  --report $(HANDOFF_CHECKS)/tile_views_master.txt $(call HANDOFF_LOG,tile_views_master)
	cp $(HANDOFF_TILE_VIEW_FILES) $(HANDOFF_TILE)/
	@$(HANDOFF_MANIFEST) record --root $(HANDOFF_DIR) --out $@ \
	  $(foreach file,$(HANDOFF_TILE_VIEW_FILES),dbc_tile/$(notdir $(file)) $(file))

# Parasitics and netlists
$(HANDOFF_RECORDS)/tile_parasitics.tsv: $(HANDOFF_STAMPS)/tile_parasitics.sha256
	@mkdir -p $(HANDOFF_TILE) $(HANDOFF_RECORDS) $(HANDOFF_LOGS)
	@echo "handoff: tile parasitics and netlist"
	@HANDOFF_ODB=$(HANDOFF_TILE_ODB) HANDOFF_SPEF=$(HANDOFF_TILE)/dbc_tile.spef HANDOFF_NETLIST=$(HANDOFF_TILE)/dbc_tile.v \
	  HANDOFF_LIBRARIES="$(call HANDOFF_TILE_LIBS,slow)" HANDOFF_RC_SCRIPTS="$(HANDOFF_TILE_RC)" \
	  HANDOFF_RCX_RULES=$(HANDOFF_RCX_RULES) $(HANDOFF_OPENROAD) scripts/handoff_parasitics.tcl \
	  $(call HANDOFF_LOG,tile_parasitics)
	@$(HANDOFF_MANIFEST) record --root $(HANDOFF_DIR) --out $@ dbc_tile/dbc_tile.spef $(HANDOFF_TILE_ODB) \
	  dbc_tile/dbc_tile.v $(HANDOFF_TILE_ODB)

$(HANDOFF_RECORDS)/top_parasitics.tsv: $(HANDOFF_STAMPS)/top_parasitics.sha256
	@mkdir -p $(HANDOFF_TOP) $(HANDOFF_RECORDS) $(HANDOFF_LOGS)
	@echo "handoff: top parasitics and netlist"
	@HANDOFF_ODB=$(HANDOFF_TOP_ODB) HANDOFF_SPEF=$(HANDOFF_TOP)/hudson_dbc.spef HANDOFF_NETLIST=$(HANDOFF_TOP)/hudson_dbc.v \
	  HANDOFF_LIBRARIES="$(call HANDOFF_TOP_LIBS,slow)" HANDOFF_RC_SCRIPTS="$(HANDOFF_TOP_RC)" \
	  HANDOFF_RCX_RULES=$(HANDOFF_RCX_RULES) $(HANDOFF_OPENROAD) scripts/handoff_parasitics.tcl \
	  $(call HANDOFF_LOG,top_parasitics)
	@$(HANDOFF_MANIFEST) record --root $(HANDOFF_DIR) --out $@ hudson_dbc/hudson_dbc.spef $(HANDOFF_TOP_ODB) \
	  hudson_dbc/hudson_dbc.v $(HANDOFF_TOP_ODB)

# Parasitics against sign-off
$(HANDOFF_CHECKS)/tile_parasitics.txt: $(HANDOFF_STAMPS)/tile_spef_check.sha256 | $(HANDOFF_RECORDS)/tile_parasitics.tsv
	@scripts/handoff_spef_check.sh $(HANDOFF_TILE)/dbc_tile.spef $(HANDOFF_SIGNOFF_TILE)/parasitics $@

$(HANDOFF_CHECKS)/top_parasitics.txt: $(HANDOFF_STAMPS)/top_spef_check.sha256 | $(HANDOFF_RECORDS)/top_parasitics.tsv
	@scripts/handoff_spef_check.sh $(HANDOFF_TOP)/hudson_dbc.spef $(HANDOFF_SIGNOFF_TOP)/parasitics $@

# Constraints of each mode
$(HANDOFF_RECORDS)/tile_sdc_%.tsv: $(HANDOFF_STAMPS)/tile_sdc_%.sha256 | $(HANDOFF_CHECKS)/tile_parasitics.txt
	@mkdir -p $(HANDOFF_TILE) $(HANDOFF_RECORDS) $(HANDOFF_CHECKS) $(HANDOFF_LOGS)
	@echo "handoff: tile constraints in $*"
	@HANDOFF_MODE=$* HANDOFF_ODB=$(HANDOFF_TILE_ODB) HANDOFF_SPEF=$(HANDOFF_TILE)/dbc_tile.spef \
	  HANDOFF_CONSTRAINTS=constraints/dbc_tile.sdc HANDOFF_SDC=$(HANDOFF_TILE)/dbc_tile_$*.sdc \
	  HANDOFF_SDC_COMPARE=$(HANDOFF_CHECKS)/dbc_tile_$*_ns.sdc \
	  $(foreach corner,slow typical fast,HANDOFF_LIBRARIES_$(corner)="$(call HANDOFF_TILE_LIBS,$(corner))") \
	  $(HANDOFF_OPENROAD) scripts/handoff_sdc.tcl $(call HANDOFF_LOG,tile_sdc_$*)
	@python3 scripts/handoff_sdc_check.py --sdc $(HANDOFF_CHECKS)/dbc_tile_$*_ns.sdc \
	  --signoff $(HANDOFF_SIGNOFF_TILE)/timing/$* --report $(HANDOFF_CHECKS)/tile_sdc_$*.txt
	@$(HANDOFF_MANIFEST) record --root $(HANDOFF_DIR) --out $@ dbc_tile/dbc_tile_$*.sdc $(HANDOFF_TILE_ODB)

$(HANDOFF_RECORDS)/top_sdc_%.tsv: $(HANDOFF_STAMPS)/top_sdc_%.sha256 | $(HANDOFF_CHECKS)/top_parasitics.txt
	@mkdir -p $(HANDOFF_TOP) $(HANDOFF_RECORDS) $(HANDOFF_CHECKS) $(HANDOFF_LOGS)
	@echo "handoff: top constraints in $*"
	@HANDOFF_MODE=$* HANDOFF_ODB=$(HANDOFF_TOP_ODB) HANDOFF_SPEF=$(HANDOFF_TOP)/hudson_dbc.spef \
	  HANDOFF_CONSTRAINTS=constraints/hudson_dbc.sdc HANDOFF_SDC=$(HANDOFF_TOP)/hudson_dbc_$*.sdc \
	  HANDOFF_SDC_COMPARE=$(HANDOFF_CHECKS)/hudson_dbc_$*_ns.sdc \
	  $(foreach corner,slow typical fast,HANDOFF_LIBRARIES_$(corner)="$(call HANDOFF_TOP_LIBS,$(corner))") \
	  $(HANDOFF_OPENROAD) scripts/handoff_sdc.tcl $(call HANDOFF_LOG,top_sdc_$*)
	@python3 scripts/handoff_sdc_check.py --sdc $(HANDOFF_CHECKS)/hudson_dbc_$*_ns.sdc \
	  --signoff $(HANDOFF_SIGNOFF_TOP)/timing/$* --report $(HANDOFF_CHECKS)/top_sdc_$*.txt
	@$(HANDOFF_MANIFEST) record --root $(HANDOFF_DIR) --out $@ hudson_dbc/hudson_dbc_$*.sdc $(HANDOFF_TOP_ODB)

# Top LEF over the L
$(HANDOFF_RECORDS)/top_lef.tsv: $(HANDOFF_STAMPS)/top_lef.sha256
	@mkdir -p $(HANDOFF_TOP) $(HANDOFF_RECORDS) $(HANDOFF_CHECKS) $(HANDOFF_LOGS)
	@echo "handoff: top LEF"
	@$(HANDOFF_ODB_PYTHON) scripts/handoff_lef.py --odb $(HANDOFF_TOP_ODB) --notch $(HANDOFF_NOTCH) \
	  --tech-lef $(call HANDOFF_SETTING,hudson_dbc,TECH_LEF) --lef $(HANDOFF_TOP)/hudson_dbc.lef $(call HANDOFF_LOG,top_lef)
	@klayout -zz -rd lef=$(HANDOFF_TOP)/hudson_dbc.lef -rd gds=$(HANDOFF_TOP_GDS) -rd notch="$(HANDOFF_NOTCH)" \
	  -rd layer_map=$(HANDOFF_LAYER_MAP) -rd supply_layers="M8 M9" -rd report=$(HANDOFF_CHECKS)/top_lef.txt \
	  -r scripts/handoff_lef_check.py $(call HANDOFF_LOG,top_lef_check)
	@$(HANDOFF_MANIFEST) record --root $(HANDOFF_DIR) --out $@ hudson_dbc/hudson_dbc.lef $(HANDOFF_TOP_ODB)

# Top Liberty, one corner a session
$(HANDOFF_RECORDS)/top_liberty_%.tsv: $(HANDOFF_STAMPS)/top_liberty_%.sha256 | $(HANDOFF_CHECKS)/top_parasitics.txt
	@mkdir -p $(HANDOFF_TOP) $(HANDOFF_RECORDS) $(HANDOFF_LOGS)
	@echo "handoff: top Liberty at $(HANDOFF_CORNER_$*)"
	@HANDOFF_CORNER=$(HANDOFF_CORNER_$*) HANDOFF_ODB=$(HANDOFF_TOP_ODB) HANDOFF_SPEF=$(HANDOFF_TOP)/hudson_dbc.spef \
	  HANDOFF_CONSTRAINTS=constraints/hudson_dbc.sdc HANDOFF_LIBERTY=$(HANDOFF_TOP)/hudson_dbc_$*.lib \
	  HANDOFF_LIBRARIES="$(call HANDOFF_TOP_LIBS,$(HANDOFF_CORNER_$*))" \
	  $(HANDOFF_OPENROAD) scripts/handoff_liberty.tcl $(call HANDOFF_LOG,top_liberty_$*)
	@$(HANDOFF_MANIFEST) record --root $(HANDOFF_DIR) --out $@ hudson_dbc/hudson_dbc_$*.lib $(HANDOFF_TOP_ODB)

# Manifest. Each parasitics file serves SS, TT and FF: ASAP7 has one extraction model, and sign-off
# writes the same extraction under each corner's name.
$(HANDOFF_DIR)/MANIFEST: $(HANDOFF_RECORD_FILES) $(HANDOFF_CHECKS)/tile_parasitics.txt $(HANDOFF_CHECKS)/top_parasitics.txt
	@$(HANDOFF_MANIFEST) write --out $@ --variant $(TOP_FLOW_VARIANT) \
	  --note "dbc_tile/dbc_tile.spef serves $$(sed -n 's/^corners: //p' $(HANDOFF_CHECKS)/tile_parasitics.txt)" \
	  --note "hudson_dbc/hudson_dbc.spef serves $$(sed -n 's/^corners: //p' $(HANDOFF_CHECKS)/top_parasitics.txt)" \
	  $(HANDOFF_RECORD_FILES)

# Check and table of the set
handoff: $(HANDOFF_DIR)/MANIFEST
	@$(HANDOFF_MANIFEST) check --root $(HANDOFF_DIR) --manifest $< $(HANDOFF_VIEWS)

# Bad cases: a missing, an empty and a moved view
HANDOFF_BAD := $(HANDOFF_WORK)/bad

handoff-bad: $(HANDOFF_DIR)/MANIFEST
	rm -rf $(HANDOFF_BAD)
	for view in $(HANDOFF_VIEWS); do \
	  mkdir -p $(HANDOFF_BAD)/missing/$$(dirname $$view) $(HANDOFF_BAD)/moved/$$(dirname $$view); \
	  ln -s $(abspath $(HANDOFF_DIR))/$$view $(HANDOFF_BAD)/missing/$$view; \
	  ln -s $(abspath $(HANDOFF_DIR))/$$view $(HANDOFF_BAD)/moved/$$view; \
	done
	rm $(HANDOFF_BAD)/missing/hudson_dbc/hudson_dbc_ff.lib
	rm $(HANDOFF_BAD)/missing/dbc_tile/dbc_tile_func.sdc && touch $(HANDOFF_BAD)/missing/dbc_tile/dbc_tile_func.sdc
	cp $< $(HANDOFF_BAD)/missing/MANIFEST
	! $(HANDOFF_MANIFEST) check --root $(HANDOFF_BAD)/missing --manifest $(HANDOFF_BAD)/missing/MANIFEST $(HANDOFF_VIEWS) \
	  > $(HANDOFF_BAD)/missing.log
	grep "^FAIL missing: hudson_dbc/hudson_dbc_ff.lib is missing" $(HANDOFF_BAD)/missing.log
	grep "^FAIL empty: dbc_tile/dbc_tile_func.sdc is empty" $(HANDOFF_BAD)/missing.log
	other=$$(sha256sum < $(HANDOFF_TILE_ODB) | cut -d' ' -f1) && \
	  awk -v other=$$other 'BEGIN { FS = OFS = "\t" } $$1 == "hudson_dbc/hudson_dbc.v" { $$5 = other } { print }' $< \
	  > $(HANDOFF_BAD)/moved/MANIFEST
	! $(HANDOFF_MANIFEST) check --root $(HANDOFF_BAD)/moved --manifest $(HANDOFF_BAD)/moved/MANIFEST $(HANDOFF_VIEWS) \
	  > $(HANDOFF_BAD)/moved.log
	grep "^FAIL source: hudson_dbc/hudson_dbc.v was written from $(HANDOFF_TOP_ODB) at sha256 .*, and that database is now" \
	  $(HANDOFF_BAD)/moved.log
	@echo "Bad cases fail as expected"
