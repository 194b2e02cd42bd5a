export DESIGN_NAME     = saki_efe
export DESIGN_NICKNAME = saki_efe
export PLATFORM        = asap7

FLOW_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

# SYNTHESIS
# The netlist comes from the synthesis step of the project's Makefile.
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/flow/synth/saki_efe.v
export SDC_FILE             = $(PROJECT_DIR)/constraints/saki_efe.sdc
export ASAP7_USE_VT         = LVT RVT SLVT
export CORNER               = WC

MACROS = fakeram_256x128 fakeram7_64x256 fakeregfile_128x64
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# FLOORPLAN
include $(PROJECT_DIR)/build/flow/outline.mk
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_ROWS_HALO_X   = 5
export MACRO_ROWS_HALO_Y   = 5
export IO_CONSTRAINTS      = $(FLOW_DIR)/pins.tcl
export PDN_TCL             = $(FLOW_DIR)/pdn.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/scan_swap.tcl
export SCAN_EXCLUDE        = u_core_clk_mux.* u_core_scan_mux.* u_fab_scan_mux.* *sync*

# PLACEMENT
export PLACE_DENSITY          = 0.62
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT        = 100
export POST_DETAIL_PLACE_TCL  = $(FLOW_DIR)/power_check.tcl

# ROUTING LAYERS
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4
