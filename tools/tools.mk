# Command lines of the team's synthesis, layout, simulation and equivalence tools.
# The project's Makefile includes this file and names only the variables below.

# Every layout stage, synthesis to the ECO, runs at this one thread count, because
# the placer and router can give another layout at another count. The checks' own
# sessions use it too. THREADS is for the sign-off command alone.
override LAYOUT_THREADS := 8
THREADS ?= 4

SYNTH      = gatesyn --threads $(LAYOUT_THREADS)
SYNTH_TCL  = env LAYOUT_THREADS=$(LAYOUT_THREADS) gatesyn
SYNTH_REF  = gatesyn ref
SYNTH_UNITS_FLAGS =

PNR_EXE    = $(shell command -v laypnr)
PNR        = $(PNR_EXE) -no_init -no_splash -threads $(LAYOUT_THREADS) -exit

EQUIV      = eqcheck

# The open layout viewer and timer draw the pictures and run the checks on DEF.
OPENROAD   = openroad -no_init -no_splash -threads $(THREADS) -exit

# The flow's make call. The platform overwrites DONT_USE_CELLS, so it is given here:
# DFFHQx4 has no scan twin, and the scan flops and clock gates are placed by scripts.
ORFS_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*
# The tree builder spends skew on the data paths unless -max_skew bounds it (in ps
# here). 45 ps at the tree leaves room for routing and the macro chains under the
# 80 ps target. The flow's own arguments and buffer list are repeated, since this
# setting replaces them.
ORFS_CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 45 \
    -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}

# LAYOUT_CONFIG, LAYOUT_NETLIST and LAYOUT_FLAGS name another layout's settings, netlist
# and flow variant (the square derivative's); by default they are release 1.0's.
LAYOUT_CONFIG  ?= flow/config.mk
LAYOUT_NETLIST ?= $(SYNTH_NETLIST)
LAYOUT_FLAGS   ?=
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(abspath $(LAYOUT_CONFIG)) WORK_HOME=$(abspath $(FLOW_BUILD)/orfs) $(LAYOUT_FLAGS) \
    OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(LAYOUT_THREADS) DONT_USE_CELLS="$(ORFS_DONT_USE)" CTS_ARGS="$(ORFS_CTS_ARGS)" \
    SYNTH_NETLIST_FILES=$(abspath $(LAYOUT_NETLIST)) \
    -o $(abspath $(RESULTS))/1_2_yosys.v -o $(abspath $(RESULTS))/1_2_yosys.sdc
