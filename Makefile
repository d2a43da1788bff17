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

.PHONY: FORCE all kit synth floorplan place check-floorplan picture fourstate scan-shift check-clocks check-hold check-hold-area check-utilization fourstate-final ci cts grt route final signoff clean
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

PICTURE_LEFS = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
               $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
               $(abspath $(filter %.lef,$(KIT_VIEWS)))

# PICTURE_STAGE=6_final gives the routed block
PICTURE_STAGE ?= 3_place

$(REPORTS)/$(PICTURE_STAGE).png: $(RESULTS)/$(PICTURE_STAGE).odb flow/layout_picture.py
	echo "read_db $(RESULTS)/$(PICTURE_STAGE).odb; write_def $(RESULTS)/$(PICTURE_STAGE)_picture.def" > $(BUILD)/write_def.tcl
	$(OPENROAD) $(BUILD)/write_def.tcl > $(LOGS)/$(PICTURE_STAGE)_def.log 2>&1
	klayout -zz -r flow/layout_picture.py -rd def_file=$(RESULTS)/$(PICTURE_STAGE)_picture.def \
	  -rd png_file=$@ -rd lef_files="$(PICTURE_LEFS)"

picture: $(REPORTS)/$(PICTURE_STAGE).png

# ==============================================================================
# Project checks
# ==============================================================================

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
	@mkdir -p $(LOGS); status=0; for corner in $(CHECK_CORNERS); do \
	  DATABASE=$(CHECK_DATABASE) CORNER=$$corner FLOW_HOME=$(FLOW_HOME) \
	    SPEF=$(if $(SPEF_DIR),$(SPEF_DIR)/$$corner.spef) \
	    $(OPENROAD) flow/check_clocks.tcl > $(LOGS)/check_clocks_$$corner.log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL|INFO|check_)' $(LOGS)/check_clocks_$$corner.log; \
	done; exit $$status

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

# Function checks on the RTL, the flow to a placed and stitched database, the
# floorplan targets, the scan shift and the early sign-off of constraints and
# taps.
ci:
	tests/fourstate/run.sh
	signoff run signoff/concentrator.toml --only lock,design,bench,coverage,mutants --out build/signoff-ci -j $(NUM_CORES)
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

CTS_SCRIPTS = flow/cts_pre.tcl flow/clock_trunks.tcl flow/cts_post.tcl flow/padding.tcl

$(eval $(call stage_stamp,cts,$(CTS_SCRIPTS) $(SDC_FILES) flow/config.mk,Routing))

$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb $(STAMPS)/cts.sha1
	$(ORFS) do-4_1_cts do-4_cts
	$(call flow_sdc,4_cts.sdc)

cts: $(RESULTS)/4_cts.odb

# ==============================================================================
# Routing
# ==============================================================================

GRT_SCRIPTS = flow/global_route.tcl flow/grt_pre.tcl flow/grt_post.tcl flow/padding.tcl

$(eval $(call stamp,grt,$(GRT_SCRIPTS) flow/config.mk))

$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_cts.odb $(STAMPS)/grt.sha1
	rm -f $@
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/global_route.tcl RUN_LOG_NAME_STEM=5_1_grt
	test -f $@
	$(call flow_sdc,5_1_grt.sdc)

grt: $(RESULTS)/5_1_grt.odb

$(RESULTS)/5_route.odb: $(RESULTS)/5_1_grt.odb
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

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
# scripts on the final database
# Every check runs even when an earlier one fails, and the target fails at
# the end if any did. The project's timing scripts read sign-off's
# extracted parasitics.
signoff: final
	@status=0; \
	signoff run signoff/concentrator.toml --out build/signoff -j $(NUM_CORES) || status=1; \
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
