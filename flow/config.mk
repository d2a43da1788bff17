# ==============================================================================
# config.mk  Flow settings of the concentrator block
# ==============================================================================

FLOW_DIR    := $(abspath $(dir $(DESIGN_CONFIG)))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
KIT_VIEWS   ?= $(PROJECT_DIR)/build/kit

export DESIGN_NAME = concentrator
export PLATFORM    = sky130hd
export FLOW_DIR
export PROJECT_DIR

# ==============================================================================
# Macros and corners
# ==============================================================================

SRAM_MACROS = sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_LIBS   = $(foreach macro,$(SRAM_MACROS),$(KIT_VIEWS)/$(macro)_TT_1p8V_25C.lib)
CELL_LIBS   = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(KIT_VIEWS)/$(macro).lef)
export ADDITIONAL_GDS  = $(foreach macro,$(SRAM_MACROS),$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(macro).gds)
export ADDITIONAL_LIBS = $(SRAM_LIBS)

# The SRAMs have a typical view only, which stands in at every corner. Hold
# is signed off at ss and ff and checked at tt as well, so timing repair
# sees all three.
export CORNERS        = slow typ fast
export SLOW_LIB_FILES = $(CELL_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIBS)
export TYP_LIB_FILES  = $(CELL_LIBS)/sky130_fd_sc_hd__tt_025C_1v80.lib $(SRAM_LIBS)
export FAST_LIB_FILES = $(CELL_LIBS)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(SRAM_LIBS)

# Enable flops would become sedfxtp or sedfxbp under scan, and the twins with
# an inverted output are not used.
export DONT_USE_CELLS += sky130_fd_sc_hd__edfxtp_1 sky130_fd_sc_hd__edfxbp_1 \
                         sky130_fd_sc_hd__sedfxtp_1 sky130_fd_sc_hd__sedfxtp_2 sky130_fd_sc_hd__sedfxtp_4 \
                         sky130_fd_sc_hd__sedfxbp_1 sky130_fd_sc_hd__sedfxbp_2 \
                         sky130_fd_sc_hd__sdfrbp_1  sky130_fd_sc_hd__sdfrbp_2 \
                         sky130_fd_sc_hd__sdfsbp_1  sky130_fd_sc_hd__sdfsbp_2 \
                         sky130_fd_sc_hd__sdfxbp_1  sky130_fd_sc_hd__sdfxbp_2

# ==============================================================================
# Synthesis
# ==============================================================================

export VERILOG_FILES          ?= $(RTL_FILES)
export SDC_FILE                = $(PROJECT_DIR)/constraints/flow.sdc
export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 0
export SYNTH_CANONICALIZE_TCL  = $(FLOW_DIR)/synth_keep.tcl
export ABC_CLOCK_PERIOD_IN_PS  = 12475

# The kit's adder map builds ripple chains of fa_1, at about 1 ns a bit at the
# slow corner, and the 21-bit time offset then misses clk_core after placement.
# Without the map the adders get a parallel prefix carry, which meets it with
# fewer cells in all.
export ADDER_MAP_FILE :=

# ==============================================================================
# Floorplan
# ==============================================================================

# The outline frozen at RTL freeze (design specification, section 9.1)
export DIE_AREA            = 0 0 3120 2086
export CORE_AREA           = 10 10 3110 2076
export FOOTPRINT_TCL       = $(FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/scan.tcl
export TAPCELL_TCL         = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL             = $(FLOW_DIR)/pdn.tcl

export MIN_ROUTING_LAYER     = met1
export MAX_ROUTING_LAYER     = met4
export MIN_CLK_ROUTING_LAYER = met3

# ==============================================================================
# Placement
# ==============================================================================

export PLACE_DENSITY         = 0.55

# Routed nets run longer than placement estimates them where they detour
# round the macros, and run 10 left 3,660 slew and 35 capacitance misses at
# ss. Repair keeps a margin for the detours.
export SLEW_MARGIN = 20
export CAP_MARGIN  = 20
export PRE_DETAIL_PLACE_TCL  = $(FLOW_DIR)/padding.tcl

# Chains are stitched by placement ahead of resizing, which then buffers
# scan_en and the hops.
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl

# buffer_ports takes the delay cell clkdlybuf4s15_1 unless a buffer is named.
export BUFFER_PORTS_ARGS    = -buffer_cell sky130_fd_sc_hd__buf_2

# ==============================================================================
# Clock tree
# ==============================================================================

# The clock tree stage is the project's own (clock_tree.tcl): the planned
# distribution from clock_trunks.tcl, SRAM clock pins included, then the
# padding and repair of cts_post.tcl. The tree builder does not run.
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN      = 0.05
export SETUP_SLACK_MARGIN     = 0.05

# ==============================================================================
# Routing
# ==============================================================================

# Global route is the project's own stage (global_route.tcl), which sources
# grt_pre.tcl and grt_post.tcl.
export GLOBAL_ROUTE_ARGS            = -congestion_iterations 50 -congestion_report_iter_step 10 -verbose -allow_congestion
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3

# Decap goes in with the fill after detailed routing, so that antenna diodes
# still find free sites in the detailed route stage.
export FILL_CELLS = sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6 \
                    sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1
