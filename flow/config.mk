# ============================================================================
# config.mk                  Flow settings for gauja_pfe
# ============================================================================

# Read by the flow's own make through DESIGN_CONFIG. The project's Makefile
# passes WORK_HOME, NUM_CORES, RTL_FILES and the outline on the command line,
# and DONT_USE_CELLS too, because the platform's file overwrites it after this
# one is read.

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_DIR    := $(PROJECT_DIR)/flow
MACRO_LIB   := $(WORK_HOME)/lib

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

export PLATFORM         = asap7
export DESIGN_NAME      = gauja_pfe
export DESIGN_NICKNAME  = gauja_pfe

RTL_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export VERILOG_FILES      = $(RTL_FILES)
export SYNTH_HDL_FRONTEND = slang

ifneq ($(IFT_ENTRIES),)
export VERILOG_TOP_PARAMS = IFT_ENTRIES $(IFT_ENTRIES)
endif

export SDC_FILE = $(PROJECT_DIR)/constraints/flow.sdc
export FLOW_SDC = $(PROJECT_DIR)/constraints/flow.sdc

# ----------------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------------

MACROS = fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46

export ASAP7_USE_VT    = LVT SLVT
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACROS),$(MACRO_LIB)/$(macro).lib)
export GDS_ALLOW_EMPTY = fake.*

# Synthesis maps at the slow corner; timing repair sees both corners
export CORNER          = WC
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

export ABC_CLOCK_PERIOD_IN_PS = 1111
export ABC_AREA               = 0
export SYNTH_ARGS             = -noabc
export SYNTH_MEMORY_MAX_BITS  = 16384

# The stock adder map (FAx1, HAxp5) is slower than what ABC builds itself
export ADDER_MAP_FILE =

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

export FOOTPRINT_TCL       = $(FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2
export PDN_TCL             = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL        = $(FLOW_DIR)/pdn_check.tcl

export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/layer_rc.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY          = 0.62
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL  = $(FLOW_DIR)/grid_check.tcl

# ----------------------------------------------------------------------------
# Clock tree and timing repair
# ----------------------------------------------------------------------------

export PRE_CTS_TCL            = $(FLOW_DIR)/cts_macro_clocks.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
export HOLD_SLACK_MARGIN      = 15
# Run full-1 repaired to 0 ps after the tree and lost 17.5 ps to global
# routing, ending 15.4 ps short at sign-off: repair now aims 20 ps past zero.
export SETUP_SLACK_MARGIN     = 20
# Scan-enable pins ended at 0.325 ns of slew against 0.32 ns once routed
# (run full-1): repair_design now keeps 10% below the limits.
export SLEW_MARGIN            = 10
export CAP_MARGIN             = 10
export TNS_END_PERCENT        = 100

# ----------------------------------------------------------------------------
# Final
# ----------------------------------------------------------------------------

export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/layer_rc.tcl
