export DESIGN_NAME     = saki_efe
export DESIGN_NICKNAME = saki_efe
export PLATFORM        = asap7

SQUARE_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
FLOW_DIR := $(abspath $(SQUARE_DIR)/..)
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

# SYNTHESIS
# The synthesis of release 1.1 with the fixes patch, the fixes ECO's reference.
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/eco/fixes/synth/saki_efe.v
export SDC_FILE             = $(PROJECT_DIR)/constraints/saki_efe.sdc
export ASAP7_USE_VT         = LVT RVT SLVT
export CORNER               = WC

# TIMING CORNERS
# Repair sees the slow and the fast corner, macros included in both.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

MACROS = fakeram_256x128 fakeram7_64x256 fakeregfile_128x64
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# FLOORPLAN
# Square outline of the second chip (plan, release 1.2): 48% starting utilization of the
# release 1.1 synthesis, with the 1.0 margins. make square-check-outline holds it.
export DIE_AREA  = 0 0 221.940 222.210
export CORE_AREA = 2.160 3.240 219.780 218.970
export MACRO_PLACEMENT_TCL = $(SQUARE_DIR)macros.tcl
export MACRO_ROWS_HALO_X   = 5
export MACRO_ROWS_HALO_Y   = 5
# The pins are release 1.2's, placed from the file that scripts/pin_file.py wrote from
# its pin placement, so the second chip's top keeps its routing to the block.
export FOOTPRINT_TCL       = $(SQUARE_DIR)released_pins.tcl
export PDN_TCL             = $(FLOW_DIR)/pdn.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/scan_swap.tcl
export SCAN_EXCLUDE        = u_core_clk_mux.* u_core_scan_mux.* u_fab_scan_mux.* *sync* spare_*

# PLACEMENT
export PLACE_DENSITY          = 0.62
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT        = 100
export POST_DETAIL_PLACE_TCL  = $(FLOW_DIR)/power_check.tcl

# SCAN CHAINS AND SPARE CELLS
# The spares go in after the chains are stitched and before timing repair, so they stand
# outside the chains and repair and legalization work around them.
export POST_GLOBAL_PLACE_TCL = $(SQUARE_DIR)post_global_place.tcl
export SPARE_PITCH           = 17
export SPARE_REACH           = 19.5
export SPARE_BUFFER          = BUFx2_ASAP7_75t_R
# Tied clock pins read as unclocked registers in every mode, so each spare flop's clock
# joins the gated clock leaf of its lane.
export SPARE_CLOCK           = gated
export SCAN_CHAIN_REPORT     = $(PROJECT_DIR)/build/flow/square/scan_chains.rpt
export SCAN_CHAIN_TABLE      = $(PROJECT_DIR)/build/flow/square/scan_chains.tsv

# CLOCK TREE
# The SDC is read again after the tree, under a name of its own because the flow
# drops SDC_FILE by then.
export PRE_CTS_TCL            = $(SQUARE_DIR)clock_root.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/post_cts.tcl
export PROJECT_SDC            = $(SDC_FILE)
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST           = BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
# Margins in ps for the repairs after the tree and at global route. Routing took about
# 25 ps of setup beyond the global route estimate. A hold margin of 40 ps put a buffer
# on every scan hop (33,000 in all), so hold keeps a small one.
export SETUP_SLACK_MARGIN     = 20
export HOLD_SLACK_MARGIN      = 15

# ROUTING LAYERS
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
# Clock nets that reach no register are trunks, kept to M6 and M7.
export MIN_CLK_ROUTING_LAYER = M6

# ROUTING
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/route_repair.tcl

# FINISHING
export GDS_ALLOW_EMPTY      = fake.*
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_report.tcl
