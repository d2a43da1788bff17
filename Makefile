# ==============================================================================
# Makefile  Build stages of the concentrator block
# ==============================================================================

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8

BUILD   = build/concentrator
KIT     = build/kit
RESULTS = $(BUILD)/results/sky130hd/concentrator/base
REPORTS = $(BUILD)/reports/sky130hd/concentrator/base
LOGS    = $(BUILD)/logs/sky130hd/concentrator/base

RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
         DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
         WORK_HOME=$(CURDIR)/$(BUILD) \
         FLOW_HOME=$(FLOW_HOME) \
         NUM_CORES=$(NUM_CORES) \
         RTL_FILES="$(abspath $(RTL_FILES))"

OPENROAD = openroad -no_init -threads $(NUM_CORES) -exit

.PHONY: FORCE all kit synth floorplan place check-floorplan picture probes extra-bench fourstate scan-shift check-clocks clock-budget check-hold check-hold-area check-utilization fourstate-final ci cts grt route final signoff clean views check-views
.DELETE_ON_ERROR:

all: place

# A stage is redone when the content of its inputs changes, not their dates.
# Each stamp holds the checksums of one stage's inputs and is rewritten only
# when they move, so its date is the date of the last change of content.
STAMPS = $(BUILD)/stamps

define stamp
$(STAMPS)/$(1).sha1: FORCE
	@mkdir -p $(STAMPS)
	@sha1sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

FORCE:

# Settings sit in config.mk by stage. A stage's stamp counts only the part
# above the section of the next stage, so that later settings do not redo it.
config_upto = $(shell sed '/^\# $(1)$$/,$$d' flow/config.mk | head -n -2 | sha1sum | cut -c1-40)

define stage_stamp
$(STAMPS)/$(1).sha1: FORCE
	@mkdir -p $(STAMPS)
	@sha1sum $(2) | awk '$$$$2 == "flow/config.mk" { $$$$1 = "$(call config_upto,$(3))" } { print $$$$1 "  " $$$$2 }' > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# ==============================================================================
# Kit views
# ==============================================================================

SRAM_MACROS = sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8
KIT_VIEWS   = $(foreach macro,$(SRAM_MACROS),$(KIT)/$(macro).lef $(KIT)/$(macro)_TT_1p8V_25C.lib)

$(eval $(call stamp,kit,flow/kit_views.tcl))

$(KIT_VIEWS) &: $(STAMPS)/kit.sha1
	tclsh flow/kit_views.tcl $(KIT)

kit: $(KIT_VIEWS)

# ==============================================================================
# Synthesis
# ==============================================================================

SDC_FILES = constraints/flow.sdc constraints/func.sdc constraints/crossings.tcl

$(eval $(call stage_stamp,synth,$(RTL_FILES) $(SDC_FILES) flow/config.mk flow/synth_keep.tcl,Clock tree))

$(RESULTS)/1_synth.odb: $(STAMPS)/synth.sha1 $(KIT_VIEWS)
	@test -n "$(RTL_FILES)" || { echo "synth: design.json lists no RTL files"; exit 1; }
	$(ORFS) clean_synth synth

synth: $(RESULTS)/1_synth.odb

# ==============================================================================
# Floorplan
# ==============================================================================

FLOORPLAN_SCRIPTS = flow/floorplan.tcl flow/pins.tcl flow/scan.tcl flow/tapcell.tcl flow/pdn.tcl

# Every later stage reads the SDC that the floorplan step writes. OpenSTA's
# write_sdc drops the inner pins of the crossing exceptions, so the source SDC
# is put in its place.
$(eval $(call stage_stamp,floorplan,$(FLOORPLAN_SCRIPTS) $(SDC_FILES) flow/config.mk,Clock tree))

$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_synth.odb $(STAMPS)/floorplan.sha1
	$(ORFS) do-2_1_floorplan
	cp constraints/flow.sdc $(RESULTS)/2_1_floorplan.sdc
	$(ORFS) do-2_2_floorplan_macro do-2_3_floorplan_tapcell do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc

floorplan: $(RESULTS)/2_floorplan.odb

# ==============================================================================
# Placement
# ==============================================================================

$(eval $(call stage_stamp,place,flow/padding.tcl flow/scan_stitch.tcl flow/config.mk,Clock tree))

$(RESULTS)/3_place.odb: $(RESULTS)/2_floorplan.odb $(STAMPS)/place.sha1
	$(ORFS) do-place

TIMING_REPORTS = $(REPORTS)/3_timing_slow_func.rpt $(REPORTS)/3_timing_slow_shift.rpt

$(REPORTS)/3_timing_slow_%.rpt: $(RESULTS)/3_place.odb flow/report_timing.tcl constraints/%.sdc constraints/crossings.tcl
	MODE=$* RESULTS=$(RESULTS) REPORTS=$(REPORTS) FLOW_HOME=$(FLOW_HOME) \
	  $(OPENROAD) flow/report_timing.tcl > $(LOGS)/3_timing_slow_$*.log 2>&1

place: $(RESULTS)/3_place.odb $(TIMING_REPORTS)

check-floorplan: $(RESULTS)/3_place.odb flow/check_floorplan.tcl flow/config.mk
	DATABASE=$(RESULTS)/3_place.odb CONFIG=flow/config.mk $(OPENROAD) flow/check_floorplan.tcl

# Cells by clock domain with the clock drivers. PICTURE_STAGE=6_final gives
# the routed block, PICTURE_DATABASE and PICTURE_PNG any other database.
PICTURE_STAGE    ?= 3_place
PICTURE_DATABASE ?= $(RESULTS)/$(PICTURE_STAGE).odb
PICTURE_PNG      ?= $(REPORTS)/$(PICTURE_STAGE).png
PICTURE_RUN      ?= $(PICTURE_STAGE)
PICTURE_COMMIT   ?= $(shell git describe --always --dirty 2>/dev/null)
PICTURE_PYTHON    = $(or $(PYTHON_EXE),python3)
PICTURE_TABLES    = $(basename $(PICTURE_PNG))

$(PICTURE_PNG): $(PICTURE_DATABASE) flow/layout_domains.tcl flow/layout_picture.py
	@mkdir -p $(dir $@) $(LOGS)
	DATABASE=$< CELLS=$(PICTURE_TABLES)_cells.csv WIRES=$(PICTURE_TABLES)_clock_wires.csv \
	  $(OPENROAD) flow/layout_domains.tcl > $(LOGS)/$(notdir $(PICTURE_TABLES))_domains.log 2>&1
	$(PICTURE_PYTHON) flow/layout_picture.py $(PICTURE_TABLES)_cells.csv $(PICTURE_TABLES)_clock_wires.csv $@ \
	  --run "$(PICTURE_RUN)" --commit "$(PICTURE_COMMIT)"

picture: $(PICTURE_PNG)

# ==============================================================================
# Project checks
# ==============================================================================

probes:
	tests/probes/run.sh

extra-bench:
	tests/extra/run.sh

fourstate:
	tests/fourstate/run.sh

# Gate-level shift through every chain of the placed netlist, or of another
# database with SCAN_DATABASE=...
SCAN_DATABASE ?= $(RESULTS)/3_place.odb
SCAN_OUT      ?= $(BUILD)/scan

scan-shift: $(SCAN_DATABASE) tests/scan/trace.tcl tests/scan/shift_tb.v tests/scan/run.sh
	DATABASE=$(SCAN_DATABASE) OUT=$(SCAN_OUT) $(OPENROAD) tests/scan/trace.tcl > $(LOGS)/scan_trace.log 2>&1
	tests/scan/run.sh $(SCAN_OUT)/stitched.v $(SCAN_OUT)/chains.txt

# Four-state reset check on the final netlist
fourstate-final: $(RESULTS)/6_final.odb
	tests/fourstate/run.sh $(RESULTS)/6_final.v

# ==============================================================================
# Targets the project measures
# ==============================================================================

# Set on the final database; CHECK_DATABASE=... takes another one
CHECK_DATABASE ?= $(RESULTS)/6_final.odb
SPEF_DIR       ?=
CHECK_CORNERS   = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95

check-clocks: flow/check_clocks.tcl
	@mkdir -p $(LOGS); status=0; for mode in func shift; do for corner in $(CHECK_CORNERS); do \
	  DATABASE=$(CHECK_DATABASE) CORNER=$$corner MODE=$$mode FLOW_HOME=$(FLOW_HOME) \
	    SPEF=$(if $(SPEF_DIR),$(SPEF_DIR)/$$corner.spef) \
	    $(OPENROAD) flow/check_clocks.tcl > $(LOGS)/check_clocks_$${mode}_$$corner.log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL|INFO|check_)' $(LOGS)/check_clocks_$${mode}_$$corner.log; \
	done; done; exit $$status

# Insertion budget of the planned distribution over the grouping of a built
# tree (the clock tree stage's database unless BUDGET_DATABASE=... is set)
BUDGET_DATABASE ?= $(RESULTS)/4_cts.odb

clock-budget: $(BUDGET_DATABASE) flow/clock_points.tcl flow/clock_budget.py
	@mkdir -p $(BUILD)/clock_budget $(LOGS)
	DATABASE=$(BUDGET_DATABASE) OUT=$(BUILD)/clock_budget/points.txt FLOW_HOME=$(FLOW_HOME) \
	  $(OPENROAD) flow/clock_points.tcl > $(LOGS)/clock_points.log 2>&1 || { tail -3 $(LOGS)/clock_points.log; exit 1; }
	@python3 flow/clock_budget.py $(BUILD)/clock_budget/points.txt > $(BUILD)/clock_budget/budget.txt; \
	  status=$$?; cat $(BUILD)/clock_budget/budget.txt; exit $$status

check-hold: flow/check_hold_tt.tcl
	@mkdir -p $(LOGS); status=0; for mode in func shift; do \
	  DATABASE=$(CHECK_DATABASE) MODE=$$mode FLOW_HOME=$(FLOW_HOME) \
	    SPEF=$(if $(SPEF_DIR),$(SPEF_DIR)/tt_025C_1v80.spef) \
	    $(OPENROAD) flow/check_hold_tt.tcl > $(LOGS)/check_hold_tt_$$mode.log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL|check_)' $(LOGS)/check_hold_tt_$$mode.log; \
	done; exit $$status

check-utilization: flow/check_utilization.tcl
	@mkdir -p $(LOGS); DATABASE=$(CHECK_DATABASE) \
	  $(OPENROAD) flow/check_utilization.tcl > $(LOGS)/check_utilization.log 2>&1; \
	  status=$$?; grep -E '^(INFO|PASS|FAIL)' $(LOGS)/check_utilization.log; exit $$status

check-hold-area: flow/hold_repair_area.tcl
	@mkdir -p $(LOGS); DATABASE=$(CHECK_DATABASE) \
	  $(OPENROAD) flow/hold_repair_area.tcl > $(LOGS)/hold_repair_area.log 2>&1; \
	  status=$$?; grep -v -E '^(\[|OpenROAD|Features|This program|Components)' $(LOGS)/hold_repair_area.log; exit $$status

# ==============================================================================
# Continuous integration
# ==============================================================================

# Function checks on the RTL and the project's planted faults, the flow to a
# placed and stitched database, the floorplan targets, the scan shift and the
# early sign-off of constraints and taps.
ci:
	tests/fourstate/run.sh
	$(MAKE) probes
	$(MAKE) extra-bench
	signoff run signoff/concentrator.toml --only lock,design,bench,coverage,mutants,faults --out build/signoff-ci -j $(NUM_CORES)
	$(MAKE) place
	$(MAKE) check-floorplan
	$(MAKE) scan-shift
	signoff run signoff/concentrator.toml --early $(RESULTS)/3_place.odb --out build/signoff-early -j $(NUM_CORES)

# ==============================================================================
# Clock tree
# ==============================================================================

# Stages after the tree read an SDC that marks the tree as built and sources
# the project's own, since OpenSTA's write_sdc drops the inner pins of the
# crossing exceptions.
define flow_sdc
	printf '%s\n' 'set ::clock_tree_built 1' 'source $(CURDIR)/constraints/flow.sdc' > $(RESULTS)/$(1)
endef

CTS_SCRIPTS = flow/clock_tree.tcl flow/clock_trunks.tcl flow/cts_post.tcl flow/padding.tcl

$(eval $(call stage_stamp,cts,$(CTS_SCRIPTS) $(SDC_FILES) flow/config.mk,Routing))

$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb $(STAMPS)/cts.sha1
	rm -f $(RESULTS)/4_1_cts.odb $@
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/clock_tree.tcl RUN_LOG_NAME_STEM=4_1_cts
	test -f $(RESULTS)/4_1_cts.odb
	$(ORFS) do-4_cts
	$(call flow_sdc,4_cts.sdc)

cts: $(RESULTS)/4_cts.odb

# ==============================================================================
# Routing
# ==============================================================================

GRT_SCRIPTS = flow/global_route.tcl flow/grt_pre.tcl flow/grt_post.tcl flow/padding.tcl flow/clock_layers.tcl

$(eval $(call stamp,grt,$(GRT_SCRIPTS) flow/config.mk))

$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_cts.odb $(STAMPS)/grt.sha1
	rm -f $@
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/global_route.tcl RUN_LOG_NAME_STEM=5_1_grt
	test -f $@
	$(call flow_sdc,5_1_grt.sdc)

grt: $(RESULTS)/5_1_grt.odb

# The routed database is kept as 5_2_drt.odb, the ECO on it writes
# 5_2_eco.odb, and its last round 5_2_route.odb for fill, so that a change
# to the ECO redoes only the ECO, and one to the last round only that.
$(RESULTS)/5_2_drt.odb: $(RESULTS)/5_1_grt.odb
	rm -f $(RESULTS)/5_2_route.odb
	$(ORFS) do-5_2_route
	mv $(RESULTS)/5_2_route.odb $@

# The ECO runs in sessions of its own, since one session holds one mode:
# shift-mode hold repair, functional repair, global route, detailed route.
ECO_SCRIPTS = flow/eco_common.tcl flow/eco_repair.tcl flow/eco_shift.tcl flow/eco_route.tcl flow/eco_detail.tcl \
              flow/padding.tcl flow/grt_pre.tcl flow/clock_layers.tcl constraints/shift.sdc constraints/func.sdc \
              constraints/flow.sdc constraints/crossings.tcl
$(eval $(call stamp,eco,$(ECO_SCRIPTS)))

$(RESULTS)/5_2_eco.odb: $(RESULTS)/5_2_drt.odb $(STAMPS)/eco.sha1
	rm -f $(RESULTS)/5_2_route.odb $(RESULTS)/5_4_eco_*.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_shift.tcl RUN_LOG_NAME_STEM=5_4_eco_shift
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_repair.tcl RUN_LOG_NAME_STEM=5_5_eco
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=5_6_eco_route
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_detail.tcl RUN_LOG_NAME_STEM=5_7_eco_detail
	test -f $(RESULTS)/5_2_route.odb
	mv $(RESULTS)/5_2_route.odb $@

# The last round repairs on the final routes, extracted one corner a session
# with the kit's rules of that corner and the cut resistances of the kit's
# technology LEF, and routes again only what it touches (eco_final.tcl). It
# has a stamp of its own, so that a change to it redoes only this round.
# The nets that a pass touches are repaired on placement estimates, and
# their new routes read slower once extracted (run 27: +0.096 ns after the
# first pass, -0.186 ns at sign-off), so the round repeats on its own output,
# extracted again, until a pass changes no cell, for at most three passes.
KIT_RCX_RULES = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
KIT_TECH_LEF  = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
ECO_FINAL_SCRIPTS = flow/eco_final.tcl flow/eco_extract.tcl flow/eco_common.tcl flow/grt_pre.tcl flow/padding.tcl flow/clock_layers.tcl \
                    constraints/func.sdc constraints/flow.sdc constraints/crossings.tcl
ECO_FINAL_PASSES = 1 2 3
$(eval $(call stamp,eco_final,$(ECO_FINAL_SCRIPTS)))

$(RESULTS)/5_route.odb: $(RESULTS)/5_2_eco.odb $(STAMPS)/eco_final.sha1
	@test -n "$(PDK_ROOT)" || { echo "route: PDK_ROOT is not set"; exit 1; }
	rm -f $(RESULTS)/5_2_route.odb $(RESULTS)/5_8_eco_*.spef $(RESULTS)/5_8_eco_pass_*.odb
	input=5_2_eco.odb; \
	for pass in $(ECO_FINAL_PASSES); do \
	  for pair in slow:max typ:nom fast:min; do \
	    DATABASE=$(RESULTS)/$$input RULES=$(KIT_RCX_RULES).$${pair#*:}.calibre TECH_LEF=$(KIT_TECH_LEF) \
	      SPEF=$(RESULTS)/5_8_eco_$${pair%:*}.spef openroad -no_init -threads 1 -exit flow/eco_extract.tcl \
	      > $(LOGS)/5_8_eco_extract_$${pair%:*}_$$pass.log 2>&1 || { tail -5 $(LOGS)/5_8_eco_extract_$${pair%:*}_$$pass.log; exit 1; }; \
	  done; \
	  ECO_FINAL_INPUT=$$input $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_final.tcl RUN_LOG_NAME_STEM=5_8_eco_final_$$pass || exit 1; \
	  test -f $(RESULTS)/5_2_route.odb || exit 1; \
	  mv $(RESULTS)/5_2_route.odb $(RESULTS)/5_8_eco_pass_$$pass.odb; \
	  input=5_8_eco_pass_$$pass.odb; \
	  grep -q '^eco_final: the repair added, moved or resized 0 cells' $(LOGS)/5_8_eco_final_$$pass.log && break; \
	done; \
	cp $(RESULTS)/$$input $(RESULTS)/5_2_route.odb
	$(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc

route: $(RESULTS)/5_route.odb

# ==============================================================================
# Fill, final report and GDS
# ==============================================================================

$(RESULTS)/6_final.odb: $(RESULTS)/5_route.odb
	$(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

$(RESULTS)/6_final.gds: $(RESULTS)/6_final.odb
	$(ORFS) do-gds

final: $(RESULTS)/6_final.gds

# ==============================================================================
# Sign-off
# ==============================================================================

# From a clean checkout to GDS, then the sign-off and the project's own
# scripts on the final database. The views are built first from sign-off's
# own extraction, since the sign-off run compares them with the committed
# ones.
# Every check runs even when an earlier one fails, and the target fails at
# the end if any did. The project's timing scripts read sign-off's
# extracted parasitics.
SIGNOFF_ARGS ?= --record

signoff: final
	@status=0; \
	signoff run signoff/concentrator.toml --only parasitics --out build/signoff-spef -j $(NUM_CORES) || status=1; \
	$(MAKE) views SPEF_DIR=build/signoff-spef/parasitics || status=1; \
	signoff run signoff/concentrator.toml $(SIGNOFF_ARGS) --out build/signoff -j $(NUM_CORES) || status=1; \
	$(MAKE) check-views || status=1; \
	tests/fourstate/run.sh || status=1; \
	$(MAKE) fourstate-final || status=1; \
	$(MAKE) scan-shift SCAN_DATABASE=$(RESULTS)/6_final.odb SCAN_OUT=$(BUILD)/scan-final || status=1; \
	$(MAKE) check-clocks SPEF_DIR=build/signoff/parasitics || status=1; \
	$(MAKE) check-hold SPEF_DIR=build/signoff/parasitics || status=1; \
	$(MAKE) check-hold-area || status=1; \
	$(MAKE) check-utilization || status=1; \
	exit $$status

clean:
	rm -rf $(BUILD)/results $(BUILD)/reports $(BUILD)/logs $(BUILD)/objects $(KIT)

# ==============================================================================
# Hand-off views
# ==============================================================================

# Views of the final block for the chip's top level, in build/views, with the
# small ones copied to views/ for commit. VIEWS_SOURCE takes another results
# folder and SPEF_DIR another extraction of the same layout. VIEWS_RUN names
# the run in the port SDC.
VIEWS_SOURCE   ?= $(RESULTS)
VIEWS_SPEF_DIR  = $(or $(SPEF_DIR),build/signoff/parasitics)
VIEWS_RUN      ?= the final layout
VIEWS_OUT       = build/views
VIEW_MODES      = func shift
VIEW_CORNERS    = $(CHECK_CORNERS)
VIEWS_OPENROAD  = openroad -no_init -threads 4 -exit
VIEWS_PYTHON    = $(or $(PYTHON_EXE),python3)

# Sign-off's SPEF divides names with | and leaves their slashes plain. The
# hand-off copies divide with / and escape the slashes, as the netlist's
# escaped names need.
views:
	@test -f $(VIEWS_SOURCE)/6_final.odb || { echo "views: $(VIEWS_SOURCE) holds no 6_final.odb"; exit 1; }
	rm -rf $(VIEWS_OUT) && mkdir -p $(VIEWS_OUT)/logs views
	echo $(abspath $(VIEWS_SOURCE)/6_final.odb) $(abspath $(VIEWS_SPEF_DIR)) > $(VIEWS_OUT)/source.txt
	cp $(VIEWS_SOURCE)/6_final.gds $(VIEWS_OUT)/concentrator.gds
	for corner in $(VIEW_CORNERS); do \
	  spef=$(VIEWS_SPEF_DIR)/$$corner.spef; \
	  grep -q '^\*DIVIDER |$$' $$spef || { echo "views: $$spef is missing or not divided by |"; exit 1; }; \
	  sed -e 's#^\*DIVIDER |$$#*DIVIDER /#' -e '/^\*NAME_MAP/,$$ s#/#\\/#g' $$spef \
	    > $(VIEWS_OUT)/concentrator_$$corner.spef || exit 1; \
	done
	DATABASE=$(VIEWS_SOURCE)/6_final.odb OUT=$(VIEWS_OUT) FLOW_HOME=$(FLOW_HOME) \
	  $(VIEWS_OPENROAD) flow/views.tcl > $(VIEWS_OUT)/logs/views.log 2>&1
	for mode in $(VIEW_MODES); do \
	  for corner in $(VIEW_CORNERS); do \
	    DATABASE=$(VIEWS_SOURCE)/6_final.odb MODE=$$mode CORNER=$$corner \
	      SPEF=$(VIEWS_SPEF_DIR)/$$corner.spef OUT=$(VIEWS_OUT) FLOW_HOME=$(FLOW_HOME) \
	      $(VIEWS_OPENROAD) flow/views_timing.tcl > $(VIEWS_OUT)/logs/views_$${mode}_$$corner.log 2>&1 || exit 1; \
	  done; \
	  tclsh flow/views_sdc_merge.tcl $$mode $(VIEWS_OUT)/sdc "$(VIEW_CORNERS)" "$(VIEWS_RUN)" \
	    $(VIEWS_OUT)/$$mode.sdc || exit 1; \
	done
	sed -i '1i # Generated by make views (flow/views.tcl) from the final layout' $(VIEWS_OUT)/concentrator.lef
	sed -i 's#^\(  comment  *: \)"";#\1"Generated by make views (flow/views_timing.tcl)";#' $(VIEWS_OUT)/concentrator_*.lib
	cp $(VIEWS_OUT)/concentrator.lef $(VIEWS_OUT)/concentrator_*.lib \
	  $(foreach mode,$(VIEW_MODES),$(VIEWS_OUT)/$(mode).sdc) views/

# Pins of the LEF against the netlist and the GDS, each Liberty model against
# flat timing of the database at its mode and corner, and each SDC on the
# netlist and, as port SDC, on the layout. Every check runs, and the target
# fails if any did.
check-views:
	@mkdir -p $(VIEWS_OUT)/check; status=0; \
	read database spefs < $(VIEWS_OUT)/source.txt || exit 1; \
	$(VIEWS_PYTHON) flow/check_views_pins.py $(VIEWS_OUT)/concentrator.lef $(VIEWS_OUT)/concentrator.v \
	  $(VIEWS_OUT)/concentrator.gds > $(VIEWS_OUT)/check/pins.log 2>&1 || status=1; \
	grep -E '^(PASS|FAIL|INFO)' $(VIEWS_OUT)/check/pins.log || status=1; \
	for mode in $(VIEW_MODES); do \
	  for corner in $(VIEW_CORNERS); do \
	    table=$(VIEWS_OUT)/check/$${mode}_$$corner; \
	    rm -f $$table.flat.tsv $$table.model.tsv; \
	    SIDE=flat DATABASE=$$database SPEF=$$spefs/$$corner.spef MODE=$$mode CORNER=$$corner \
	      OUT=$$table.flat.tsv FLOW_HOME=$(FLOW_HOME) \
	      $(VIEWS_OPENROAD) flow/check_views_timing.tcl > $$table.flat.log 2>&1; \
	    SIDE=model VIEWS=$(VIEWS_OUT) MODE=$$mode CORNER=$$corner OUT=$$table.model.tsv \
	      FLOW_HOME=$(FLOW_HOME) $(VIEWS_OPENROAD) flow/check_views_timing.tcl > $$table.model.log 2>&1; \
	    grep -h '^FAIL' $$table.flat.log $$table.model.log; \
	    python3 flow/check_views_timing.py $$table.flat.tsv $$table.model.tsv $$mode/$$corner \
	      > $$table.log || status=1; \
	    grep '^FAIL' $$table.log; tail -1 $$table.log; \
	    SDC=$(VIEWS_OUT)/$$mode.sdc DATABASE=$$database CORNER=$$corner SPEF=$$spefs/$$corner.spef \
	      SLACKS=$(VIEWS_OUT)/sdc/$${mode}_$$corner.slacks FLOW_HOME=$(FLOW_HOME) \
	      $(VIEWS_OPENROAD) flow/check_views_sdc.tcl > $$table.sdc.log 2>&1 || status=1; \
	    grep -E '^(PASS|FAIL|INFO)' $$table.sdc.log; \
	  done; \
	  for sdc in constraints/$$mode.sdc $(VIEWS_OUT)/$$mode.sdc; do \
	    log=$(VIEWS_OUT)/check/sdc_$${mode}_$$(basename $$(dirname $$sdc)).log; \
	    SDC=$$sdc NETLIST=$(VIEWS_OUT)/concentrator.v SPEF=$(VIEWS_OUT)/concentrator_tt_025C_1v80.spef \
	      FLOW_HOME=$(FLOW_HOME) $(VIEWS_OPENROAD) flow/check_views_sdc.tcl > $$log 2>&1 || status=1; \
	    grep -E '^(PASS|FAIL|INFO)' $$log; \
	  done; \
	done; exit $$status
