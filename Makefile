FLOW_BUILD    = build/flow
SYNTH_DIR     = $(FLOW_BUILD)/synth
SYNTH_NETLIST = $(SYNTH_DIR)/saki_efe.v
# The layout targets build release 1.0 unless the square-% targets below name the variant.
LAYOUT_VARIANT ?= base
LAYOUT_BUILD   ?= $(FLOW_BUILD)
RESULTS       = $(FLOW_BUILD)/orfs/results/asap7/saki_efe/$(LAYOUT_VARIANT)
REPORTS       = $(FLOW_BUILD)/orfs/reports/asap7/saki_efe/$(LAYOUT_VARIANT)
SDC           = constraints/saki_efe.sdc

RTL ?= rtl/saki_pkg.sv $(filter-out rtl/saki_pkg.sv,$(sort $(wildcard rtl/*.sv)))

include tools/tools.mk
include tools/bench.mk
include model/model.mk
include scripts/checks.mk

ifndef FLOW_HOME
$(error FLOW_HOME must name the layout flow's folder)
endif
export FLOW_HOME

.PHONY: eco-source eco-synth eco-seq-exhausted eco-timing eco-skew eco-loop eco-frozen picture-eco \
        eco-bench-random eco-mutants fixes-source fixes-synth eco-fixes eco-fixes-frozen eco-fixes-force eco-fixes-skew picture-eco-fixes
.PHONY: all synth synth-units floorplan place-gp place-dp place cts grt route final eco gds views clock-skew bump-sources \
        ci-flow check-flow check-floorplan picture picture-units equiv ci clean-flow ir-offset bench-random bench-rate-sweep

all: place

# INPUT STAMPS
# A stamp file changes only when the content of its inputs changes, so a stage is
# redone for a real change and not for a new date.
define stamp
	@mkdir -p $(@D)
	@cat $(1) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $@ changed"; fi
endef

# The ECO scripts are left out, so that a change to one redoes the ECOs alone.
ECO_SCRIPTS = flow/eco.tcl flow/eco_seq_exhausted.tcl flow/eco_electrical.tcl
FLOW_INPUTS = $(SDC) $(filter-out $(ECO_SCRIPTS),$(wildcard flow/*.tcl)) flow/config.mk tools/tools.mk
LAYOUT_INPUTS ?= $(FLOW_INPUTS)

$(SYNTH_DIR)/inputs.sha: FORCE
	$(call stamp,$(RTL) $(SDC) tools/synth.tcl)

$(LAYOUT_BUILD)/layout_inputs.sha: FORCE
	$(call stamp,$(LAYOUT_INPUTS))

FORCE:

# SYNTHESIS
$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha
	mkdir -p $(SYNTH_DIR)
	rm -rf $(SYNTH_DIR)/stages
	$(SYNTH_TCL) tools/synth.tcl flat $(SYNTH_DIR) $(SDC) $(RTL) > $(SYNTH_DIR)/synth.log 2>&1 \
	    || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)
	tail -5 $(SYNTH_DIR)/synth.log

synth: $(SYNTH_NETLIST)

synth-units: $(SYNTH_NETLIST)
	$(SYNTH_TCL) tools/synth.tcl units $(SYNTH_DIR) $(SDC) $(RTL) > $(SYNTH_DIR)/units.log 2>&1
	tclsh scripts/count_units.tcl $(SYNTH_DIR)/saki_efe_units.v | tee $(SYNTH_DIR)/units.rpt

# The flow's make is told that its netlist is never newer than its stages, so a new
# netlist or layout setting clears the stages here, the database read from the netlist
# included.
$(RESULTS)/1_2_yosys.v: $(LAYOUT_NETLIST) $(LAYOUT_BUILD)/layout_inputs.sha
	mkdir -p $(RESULTS)
	rm -rf $(RESULTS)/1_synth.* $(RESULTS)/[2-6]_* $(FLOW_BUILD)/orfs/logs/asap7/saki_efe/$(LAYOUT_VARIANT) $(REPORTS)
	cp $(LAYOUT_NETLIST) $@

$(RESULTS)/1_2_yosys.sdc: $(SDC)
	mkdir -p $(RESULTS)
	cp $< $@

# FLOORPLAN
floorplan: $(RESULTS)/1_2_yosys.v $(RESULTS)/1_2_yosys.sdc
	$(ORFS) floorplan
	ODB=$(RESULTS)/2_floorplan.odb DEF=$(RESULTS)/2_floorplan.def $(PNR) flow/export.tcl

# PLACEMENT
place-gp: floorplan
	$(ORFS) $(abspath $(RESULTS))/3_3_place_gp.odb
	ODB=$(RESULTS)/3_3_place_gp.odb DEF=$(RESULTS)/3_3_place_gp.def NETLIST=$(RESULTS)/3_3_place_gp.v \
	    $(PNR) flow/export.tcl

place-dp: place-gp
	$(ORFS) $(abspath $(RESULTS))/3_5_place_dp.odb
	ODB=$(RESULTS)/3_5_place_dp.odb DEF=$(RESULTS)/3_5_place_dp.def $(PNR) flow/export.tcl

place: place-dp
	$(ORFS) place
	$(ORFS) $(abspath $(RESULTS))/3_6_place_repair_timing.odb
	ODB=$(RESULTS)/3_6_place_repair_timing.odb DEF=$(RESULTS)/3_6_place_repair_timing.def \
	    NETLIST=$(RESULTS)/3_6_place_repair_timing.v $(PNR) flow/export.tcl
	for mode in high low shift; do \
	    SIGNOFF_MODE=$$mode ODB=$(RESULTS)/3_6_place_repair_timing.odb REPORT=$(REPORTS)/3_6_timing_$$mode.rpt \
	        $(PNR) flow/timing.tcl > $(REPORTS)/3_6_timing_$$mode.log 2>&1 || exit 1; \
	    grep -h "^mode" $(REPORTS)/3_6_timing_$$mode.rpt; \
	done

# CLOCK TREE
# The tree starts from the detailed placement. Each stage's DEF and timing follow
# from its database, so they are redone only when the stage is.
cts: place-dp
	$(ORFS) cts
	$(MAKE) --no-print-directory $(RESULTS)/4_cts.def $(REPORTS)/4_cts_timing.txt

$(RESULTS)/%.def: $(RESULTS)/%.odb
	ODB=$< DEF=$@ $(PNR) flow/export.tcl

$(REPORTS)/4_cts_timing.txt: PARASITICS = placement
$(REPORTS)/6_final_timing.txt: PARASITICS = extract
$(REPORTS)/%_timing.txt: $(RESULTS)/%.odb
	for mode in high low shift capture; do for corner in slow fast; do \
	    SIGNOFF_MODE=$$mode CORNER_NAME=$$corner PARASITICS=$(PARASITICS) ODB=$< \
	        REPORT=$(REPORTS)/$*_timing_$${mode}_$$corner.rpt \
	        $(PNR) flow/stage_timing.tcl > $(REPORTS)/$*_timing_$${mode}_$$corner.log 2>&1 || exit 1; \
	    grep -h "^mode" $(REPORTS)/$*_timing_$${mode}_$$corner.rpt; \
	done; done | tee $@.new
	mv $@.new $@

# Skew and insertion delay of clk_core at SS, TT and FF in both functional modes.
# STAGE names the database, 4_cts or 6_final.
STAGE ?= 4_cts
clock-skew: $(RESULTS)/$(STAGE).def
	DEF=$< SESSION_EXE=$(PNR_EXE) $(PNR) scripts/clock_skew.tcl > $(REPORTS)/$(STAGE)_skew.txt 2>&1; \
	    status=$$?; cat $(REPORTS)/$(STAGE)_skew.txt; exit $$status

# ROUTING
grt: cts
	$(ORFS) $(abspath $(RESULTS))/5_1_grt.odb
	$(MAKE) --no-print-directory $(RESULTS)/5_1_grt.def

route: grt
	$(ORFS) route
	$(MAKE) --no-print-directory $(RESULTS)/5_route.def

final: route
	$(ORFS) finish
	$(MAKE) --no-print-directory $(REPORTS)/6_final_timing.txt

# ECO
# The ECO starts again from the routed database each time and writes the fill stage's
# database, so the finishing stage makes 6_final.* and the GDS again from the repaired
# layout. Its sessions and their logs stay in the ECO folder.
ECO_WORK = $(LAYOUT_BUILD)/eco
eco: final
	mkdir -p $(ECO_WORK)
	ECO_INPUT=$(RESULTS)/5_route.odb ECO_OUTPUT=$(RESULTS)/6_1_fill.odb ECO_WORK=$(ECO_WORK) \
	    SESSION_EXE=$(PNR_EXE) THREADS=$(LAYOUT_THREADS) $(PNR) flow/eco.tcl > $(ECO_WORK)/eco.log 2>&1 \
	    || (tail -20 $(ECO_WORK)/eco.log; exit 1)
	grep "^eco:" $(ECO_WORK)/eco.log
	$(ORFS) finish
	$(MAKE) --no-print-directory $(REPORTS)/6_final_timing.txt

gds: final

# RELEASE 1.1 ECO
# The ECO's RTL, bench and reference model are the frozen ones with eco/seq_exhausted.patch
# applied, in a copy under ECO_BUILD. Its layout starts from the routed 1.0 database that
# the eco target makes: a generated patch copies into it the logic of the registers whose
# next state changed, from a synthesis of the patched RTL, and the 1.0 timing ECO then
# repairs and routes what was touched. The finishing stage writes 6_final.* of its own
# flow variant. The 1.0 results have a variable of their own here, because the checks of
# the ECO's layout give RESULTS the variant's folder. The timing ECO runs twice: the first
# pass routes the patched nets, which the patch leaves open, and the second repairs timing
# on their extracted wires. Slew and capacitance are repaired last, also on extracted wires.
ECO_NAME    = seq_exhausted
BASE_RESULTS := $(FLOW_BUILD)/orfs/results/asap7/saki_efe/base
ECO_BUILD   = build/eco/$(ECO_NAME)
ECO_SRC     = $(ECO_BUILD)/src
ECO_RTL     = $(ECO_SRC)/rtl/saki_pkg.sv $(filter-out $(ECO_SRC)/rtl/saki_pkg.sv,$(sort $(wildcard $(ECO_SRC)/rtl/*.sv)))
ECO_SYNTH   = $(ECO_BUILD)/synth/saki_efe.v
ECO_RESULTS = $(FLOW_BUILD)/orfs/results/asap7/saki_efe/$(ECO_NAME)
ECO_REPORTS = $(FLOW_BUILD)/orfs/reports/asap7/saki_efe/$(ECO_NAME)
ECO_LIBS    = $(foreach vt,L R SL,$(foreach group,INVBUF_$(vt)VT_SS_nldm_220122.lib.gz SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz \
                  AO_$(vt)VT_SS_nldm_211120.lib.gz OA_$(vt)VT_SS_nldm_211120.lib.gz SEQ_$(vt)VT_SS_nldm_220123.lib, \
                  $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group))) \
              $(foreach macro,fakeram_256x128 fakeram7_64x256 fakeregfile_128x64,$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)

$(ECO_BUILD)/source.sha: FORCE
	$(call stamp,eco/$(ECO_NAME).patch $(RTL) $(sort $(wildcard tb/* model/*.sv)) design.json scripts/eco_source.sh)

$(ECO_SRC)/design.json: $(ECO_BUILD)/source.sha
	sh scripts/eco_source.sh $(ECO_SRC) eco/$(ECO_NAME).patch

eco-source: $(ECO_SRC)/design.json

$(ECO_BUILD)/synth/inputs.sha: $(ECO_SRC)/design.json FORCE
	$(call stamp,$(ECO_RTL) $(SDC) tools/synth.tcl)

$(ECO_SYNTH): $(ECO_BUILD)/synth/inputs.sha
	mkdir -p $(ECO_BUILD)/synth
	rm -rf $(ECO_BUILD)/synth/stages
	$(SYNTH_TCL) tools/synth.tcl flat $(ECO_BUILD)/synth $(SDC) $(ECO_RTL) > $(ECO_BUILD)/synth/synth.log 2>&1 \
	    || (tail -20 $(ECO_BUILD)/synth/synth.log; exit 1)
	tail -5 $(ECO_BUILD)/synth/synth.log

eco-synth: $(ECO_SYNTH)

$(ECO_BUILD)/layout_inputs.sha: FORCE
	$(call stamp,$(BASE_RESULTS)/6_final.odb $(ECO_SYNTH) scripts/eco_patch.py flow/eco_seq_exhausted.tcl flow/eco.tcl \
	    flow/eco_electrical.tcl tools/eco_options.tcl Makefile \
	    $(FLOW_BUILD)/scan_chains.tsv)

eco-seq-exhausted: eco $(ECO_SYNTH)
	$(MAKE) --no-print-directory $(ECO_RESULTS)/6_final.def
	$(MAKE) --no-print-directory $(ECO_FOLDERS) $(ECO_REPORTS)/6_final_timing.txt

# The layout of an ECO: start results, ECO build folder, synthesis, ECO results, start
# chain table, ECO reports, flow variant, the prefix of the new cells' names, the pin
# counts of the nets that place the new cells (empty for the script's own), the file of
# registers whose logic is copied whole (empty for none), the passes that move new cells
# to the median of their nets (empty for none) and, if not empty, a first setup repair of
# the new cells on the placement.
define ECO_LAYOUT
	mkdir -p $(2)/layout $(4)
	rm -rf $(2)/repair1 $(2)/repair2 $(4)/6_* $(6) $(FLOW_BUILD)/orfs/logs/asap7/saki_efe/$(7)
	ECO_PREFIX=$(8) $(if $(10),ECO_FORCE=$(10)) python3 scripts/eco_patch.py $(1)/6_final.v $(1)/6_final.def $(3) \
	    $(2)/layout/patch.tcl $(2)/layout/patch.rpt $(ECO_LIBS)
	ECO_PREFIX=$(8) $(if $(9),ECO_PLACE_FANOUTS="$(9)") $(if $(11),ECO_PLACE_REFINE=$(11)) ECO_INPUT=$(1)/6_final.odb ECO_PATCH=$(2)/layout/patch.tcl ECO_WORK=$(2)/layout \
	    ECO_OUTPUT=$(2)/layout/patched.odb CHAIN_TABLE_IN=$(5) CHAIN_TABLE_OUT=$(2)/scan_chains.tsv \
	    $(PNR) flow/eco_seq_exhausted.tcl > $(2)/layout/patch.log 2>&1 || (tail -20 $(2)/layout/patch.log; exit 1)
	grep "^$(8):" $(2)/layout/patch.log
	for pass in 1 2; do \
	    work=$(2)/repair$$pass; \
	    mkdir -p $$work; \
	    input=$$([ $$pass = 1 ] && echo $(2)/layout/patched.odb || echo $(2)/repair1/routed.odb); \
	    output=$$work/routed.odb; \
	    ECO_PLACED_REPAIR=$$([ $$pass = 1 ] && echo $(if $(12),$(8))) \
	    ECO_INPUT=$$input ECO_OUTPUT=$$output ECO_WORK=$$work SESSION_EXE=$(PNR_EXE) THREADS=$(LAYOUT_THREADS) \
	        $(PNR) flow/eco.tcl > $$work/eco.log 2>&1 || { tail -20 $$work/eco.log; exit 1; }; \
	    grep "^eco:" $$work/eco.log; \
	done
	ECO_INPUT=$(2)/repair2/routed.odb ECO_OUTPUT=$(4)/6_1_fill.odb ECO_WORK=$(2)/repair2 \
	    $(PNR) flow/eco_electrical.tcl > $(2)/repair2/electrical.log 2>&1 \
	    || (tail -20 $(2)/repair2/electrical.log; exit 1)
	grep "^eco_electrical:" $(2)/repair2/electrical.log
	cp $(1)/5_route.sdc $(4)/5_route.sdc
	cp $(1)/6_1_fill.sdc $(4)/6_1_fill.sdc
endef

$(ECO_RESULTS)/6_1_fill.odb: $(ECO_BUILD)/layout_inputs.sha
	$(call ECO_LAYOUT,$(BASE_RESULTS),$(ECO_BUILD),$(ECO_SYNTH),$(ECO_RESULTS),$(FLOW_BUILD)/scan_chains.tsv,$(ECO_REPORTS),$(ECO_NAME),eco_seq)

$(ECO_RESULTS)/6_final.def: $(ECO_RESULTS)/6_1_fill.odb
	$(ORFS) FLOW_VARIANT=$(ECO_NAME) -o $(abspath $(ECO_RESULTS))/6_1_fill.odb -o $(abspath $(ECO_RESULTS))/6_1_fill.sdc \
	    -o $(abspath $(ECO_RESULTS))/5_route.sdc finish

# The cells that the patch removed, as exceptions to the kept placement of the sign-off
# configuration. The file is committed, and a layout that removes other cells fails there.
eco-frozen: $(ECO_RESULTS)/6_1_fill.odb
	{ echo "# Generated by make eco-frozen from the ECO patch's list of removed cells. Every load of"; \
	  echo "# these 1.0 cells moved to the copied logic, so they were taken out."; \
	  echo "[frozen]"; \
	  echo "except = ["; \
	  sed -e 's/\\/\\\\/g' -e 's/.*/    "&",/' $(ECO_BUILD)/layout/patch.removed; \
	  echo "]"; } > signoff/saki_efe_$(ECO_NAME).removed.toml

# Timing, skew and own checks of the ECO's layout, by the 1.0 rules with its folders.
ECO_FOLDERS = RESULTS=$(ECO_RESULTS) REPORTS=$(ECO_REPORTS) CHAIN_TABLE=$(ECO_BUILD)/scan_chains.tsv \
    CHECKS_BUILD=build/checks-$(ECO_NAME)

eco-timing: $(ECO_RESULTS)/6_final.def
	$(MAKE) --no-print-directory $(ECO_FOLDERS) $(ECO_REPORTS)/6_final_timing.txt

eco-skew:
	$(MAKE) --no-print-directory $(ECO_FOLDERS) clock-skew STAGE=6_final

# The release 1.1 bench from random start states, with the runs that sign-off does not make,
# and the hand mutants of the lines that release 1.1 adds (about 20 minutes).
eco-bench-random: eco-source
	$(MAKE) --no-print-directory bench-random RTL="$(ECO_RTL)" BENCH_DESIGN=$(ECO_SRC)/design.json \
	    BENCH_INC=$(ECO_SRC)/tb BENCH_BUILD=build/bench-random-$(ECO_NAME)

eco-mutants:
	python3 tests/eco_mutants/mutants.py build/eco-mutants

# Slack of the sequence loop at SS in high mode on the 1.0 layout and on the ECO's, from the
# extracted wires of their timing reports.
eco-loop:
	mkdir -p $(ECO_BUILD)
	for layout in base $(ECO_NAME); do \
	    log=$(ECO_BUILD)/loop_$$layout.log; \
	    ODB=$(FLOW_BUILD)/orfs/results/asap7/saki_efe/$$layout/6_final.odb LAYOUT_NAME=$$layout \
	        SPEF=$(FLOW_BUILD)/orfs/reports/asap7/saki_efe/$$layout/6_final_timing_high_slow.spef \
	        $(PNR) flow/loop_timing.tcl > $$log 2>&1 || { tail -5 $$log; exit 1; }; \
	    grep "^loop:" $$log; \
	done


# FIXES ECO OF RELEASE 1.1
# eco/fixes.patch applied after eco/seq_exhausted.patch, in a copy under FIX_BUILD, mends
# the decap holdback, the encap outer length and the decap idle edge. Its layout starts
# from the routed release 1.1 layout and is made as that ECO was, with new cells named
# eco_fix_*. Its synthesis is also the square derivative's netlist.
FIX_NAME    = fixes
FIX_BUILD   = build/eco/$(FIX_NAME)
FIX_SRC     = $(FIX_BUILD)/src
FIX_RTL     = $(FIX_SRC)/rtl/saki_pkg.sv $(filter-out $(FIX_SRC)/rtl/saki_pkg.sv,$(sort $(wildcard $(FIX_SRC)/rtl/*.sv)))
FIX_SYNTH   = $(FIX_BUILD)/synth/saki_efe.v
FIX_RESULTS = $(FLOW_BUILD)/orfs/results/asap7/saki_efe/$(FIX_NAME)
FIX_REPORTS = $(FLOW_BUILD)/orfs/reports/asap7/saki_efe/$(FIX_NAME)
FIX_PATCHES = eco/$(ECO_NAME).patch eco/$(FIX_NAME).patch

$(FIX_BUILD)/source.sha: FORCE
	$(call stamp,$(FIX_PATCHES) $(RTL) $(sort $(wildcard tb/* model/*.sv)) design.json scripts/eco_source.sh)

$(FIX_SRC)/design.json: $(FIX_BUILD)/source.sha
	sh scripts/eco_source.sh $(FIX_SRC) $(FIX_PATCHES)

fixes-source: $(FIX_SRC)/design.json

$(FIX_BUILD)/synth/inputs.sha: $(FIX_SRC)/design.json FORCE
	$(call stamp,$(FIX_RTL) $(SDC) tools/synth.tcl)

$(FIX_SYNTH): $(FIX_BUILD)/synth/inputs.sha
	mkdir -p $(FIX_BUILD)/synth
	rm -rf $(FIX_BUILD)/synth/stages
	$(SYNTH_TCL) tools/synth.tcl flat $(FIX_BUILD)/synth $(SDC) $(FIX_RTL) > $(FIX_BUILD)/synth/synth.log 2>&1 \
	    || (tail -20 $(FIX_BUILD)/synth/synth.log; exit 1)
	tail -5 $(FIX_BUILD)/synth/synth.log

fixes-synth: $(FIX_SYNTH)

$(FIX_BUILD)/layout_inputs.sha: FORCE
	$(call stamp,$(ECO_RESULTS)/6_final.odb $(FIX_SYNTH) scripts/eco_patch.py flow/eco_seq_exhausted.tcl flow/eco.tcl \
	    flow/eco_electrical.tcl tools/eco_options.tcl Makefile $(ECO_BUILD)/scan_chains.tsv eco/$(FIX_NAME).force)

eco-fixes: eco-seq-exhausted $(FIX_SYNTH)
	$(MAKE) --no-print-directory $(FIX_RESULTS)/6_final.def
	$(MAKE) --no-print-directory $(FIX_FOLDERS) $(FIX_REPORTS)/6_final_timing.txt

$(FIX_RESULTS)/6_1_fill.odb: $(FIX_BUILD)/layout_inputs.sha
	$(call ECO_LAYOUT,$(ECO_RESULTS),$(FIX_BUILD),$(FIX_SYNTH),$(FIX_RESULTS),$(ECO_BUILD)/scan_chains.tsv,$(FIX_REPORTS),$(FIX_NAME),eco_fix,8 40 100000,eco/$(FIX_NAME).force,10,placed)

$(FIX_RESULTS)/6_final.def: $(FIX_RESULTS)/6_1_fill.odb
	$(ORFS) FLOW_VARIANT=$(FIX_NAME) -o $(abspath $(FIX_RESULTS))/6_1_fill.odb -o $(abspath $(FIX_RESULTS))/6_1_fill.sdc \
	    -o $(abspath $(FIX_RESULTS))/5_route.sdc finish

# The release 1.1 cells that the fixes patch removed, as exceptions to the kept placement.
eco-fixes-frozen: $(FIX_RESULTS)/6_1_fill.odb
	{ echo "# Generated by make eco-fixes-frozen from the fixes patch's list of removed cells. Every"; \
	  echo "# load of these release 1.1 cells moved to the copied logic, so they were taken out."; \
	  echo "[frozen]"; \
	  echo "except = ["; \
	  sed -e 's/\\/\\\\/g' -e 's/.*/    "&",/' $(FIX_BUILD)/layout/patch.removed; \
	  echo "]"; } > signoff/saki_efe_$(FIX_NAME).removed.toml

# The registers whose change the patch's random values missed, from the registers that the
# equivalence check of a sign-off run (FORCE_FROM, its output folder) found to differ. They
# are added to the committed list, which the patch then copies whole.
FORCE_FROM ?= build/signoff/saki_efe_$(FIX_NAME)
eco-fixes-force:
	{ echo "# Generated by make eco-fixes-force from the registers that sign-off's equivalence check"; \
	  echo "# found to differ. The patch copies the whole logic in front of each."; \
	  { grep -v '^#' eco/$(FIX_NAME).force 2>/dev/null; \
	    sed -n 's/^differs registers //p' $(FORCE_FROM)/equiv/points.txt; } | sort -u; } > eco/$(FIX_NAME).force.new
	mv eco/$(FIX_NAME).force.new eco/$(FIX_NAME).force

FIX_FOLDERS = RESULTS=$(FIX_RESULTS) REPORTS=$(FIX_REPORTS) CHAIN_TABLE=$(FIX_BUILD)/scan_chains.tsv \
    CHECKS_BUILD=build/checks-$(FIX_NAME)

eco-fixes-skew:
	$(MAKE) --no-print-directory $(FIX_FOLDERS) clock-skew STAGE=6_final

# The fixes ECO's layout with its new cells in red.
picture-eco-fixes:
	DEF=$(FIX_RESULTS)/6_final.def PNG=$(or $(PNG),$(FIX_BUILD)/units.png) HIGHLIGHT='^eco_fix_' \
	    python3 scripts/picture_units.py


# RELEASE 1.3: THE SQUARE DERIVATIVE WITH SPARE CELLS
# The fixes ECO's synthesis (release 1.1 with eco/fixes.patch) laid out in full from its
# own settings, floorplan and pin files under flow/square. Every layout target of release 1.0
# serves it through square-TARGET, for example make square-grt or make square-eco. The
# other 1.0 hooks are used as they are, since they find their objects by query. Release
# 1.2 was the same flow variant without spares, at commit 7eb6894.
SQUARE_BUILD   = $(FLOW_BUILD)/square
SQUARE_RESULTS = $(FLOW_BUILD)/orfs/results/asap7/saki_efe/square
SQUARE_REPORTS = $(FLOW_BUILD)/orfs/reports/asap7/saki_efe/square
SQUARE_INPUTS  = $(SDC) $(filter-out $(ECO_SCRIPTS),$(wildcard flow/*.tcl)) $(wildcard flow/square/*) tools/tools.mk
SQUARE_VARS    = LAYOUT_VARIANT=square LAYOUT_CONFIG=flow/square/config.mk LAYOUT_NETLIST=$(FIX_SYNTH) \
    LAYOUT_FLAGS=FLOW_VARIANT=square LAYOUT_BUILD=$(SQUARE_BUILD) LAYOUT_INPUTS="$(SQUARE_INPUTS)" \
    CHAIN_TABLE=$(SQUARE_BUILD)/scan_chains.tsv CHECKS_BUILD=build/checks-square BENCH_ROOT=$(FIX_SRC) \
    SYNTH_REFERENCE=$(FIX_SYNTH) OUTLINE_CONFIG=flow/square/config.mk OUTLINE_RATIO=1.0 \
    BUMPS=signoff/saki_efe_square.bumps.toml SIGNOFF_CONFIG=signoff/saki_efe_square.toml OWN_CHECKS="$(SQUARE_CHECKS)" IR_SHARE=1.5
SQUARE_CHECKS  = check-slvt check-outline check-clock-skew check-reset-x check-scan-shift check-idle-power \
    check-mode-switch-netlist check-ir-worst check-spares check-pins

square-%: $(FIX_SYNTH)
	$(MAKE) --no-print-directory $(SQUARE_VARS) $*

# RELEASE 1.2 PINS
# The 1.3 flow places its pins from flow/square/released_pins.tcl, written once from
# release 1.2's pin placement. Sign-off rebuilds that stage from the release commit and
# requires the same pin file before the stage serves as the start of the frozen check.
RELEASE12_COMMIT = 7eb6894
RELEASE12_BUILD  = build/release-1.2
RELEASE12_STAGE  = $(RELEASE12_BUILD)/src/build/flow/orfs/results/asap7/saki_efe/square/3_2_place_iop
RELEASED_PINS    = flow/square/released_pins.tcl
RELEASED_PINS_SOURCE = release 1.2 (commit $(RELEASE12_COMMIT), stage 3_2_place_iop)

release12-pins:
	rm -rf $(RELEASE12_BUILD)
	mkdir -p $(RELEASE12_BUILD)/src
	git archive $(RELEASE12_COMMIT) | tar -x -C $(RELEASE12_BUILD)/src
	$(MAKE) -C $(RELEASE12_BUILD)/src square-place-gp > $(RELEASE12_BUILD)/rebuild.log 2>&1 \
	    || (tail -20 $(RELEASE12_BUILD)/rebuild.log; exit 1)
	ODB=$(RELEASE12_STAGE).odb DEF=$(RELEASE12_STAGE).def $(PNR) flow/export.tcl
	python3 scripts/pin_file.py $(RELEASE12_STAGE).def $(RELEASE12_BUILD)/pins.tcl "$(RELEASED_PINS_SOURCE)"

check-released-pins:
	sh scripts/released_pins.sh $(RELEASE12_BUILD)/pins.tcl $(RELEASED_PINS) $(RELEASE12_STAGE).def \
	    $(RELEASE12_BUILD)/3_2_place_iop.def

# Written once from the rebuilt stage. The file is committed, and the flow reads only it.
released-pins-file:
	python3 scripts/pin_file.py $(RELEASE12_STAGE).def $(RELEASED_PINS) "$(RELEASED_PINS_SOURCE)"

# HAND-OFF VIEWS
# Abstract LEF, netlist, SPEF, GDS, one SDC per mode and a Liberty model per mode and
# corner, from the final layout. Each SDC and model is then read back in a fresh
# session of the open timer, the SDC against the written netlist, and any warning, error
# or missing view fails the target.
# RELEASE=1.1 writes the views of the ECO's layout, RELEASE=fixes those of the fixes ECO's
# and RELEASE=1.3 those of the square derivative, each into a folder of its own.
RELEASE ?= 1.0
VIEW_RESULTS = $(strip $(if $(filter 1.1,$(RELEASE)),$(ECO_RESULTS),$(if $(filter fixes,$(RELEASE)),$(FIX_RESULTS),\
    $(if $(filter 1.3,$(RELEASE)),$(SQUARE_RESULTS),$(RESULTS)))))
VIEWS_DIR = $(FLOW_BUILD)/views$(if $(filter 1.1 fixes 1.3,$(RELEASE)),-$(RELEASE))
VIEW_MODES = high low shift capture
TIMING_VIEWS = $(foreach mode,$(VIEW_MODES),$(mode):sdc $(mode):slow $(mode):fast)
views:
	mkdir -p $(VIEWS_DIR)
	cp $(VIEW_RESULTS)/6_final.gds $(VIEWS_DIR)/saki_efe.gds
	cp $(VIEW_RESULTS)/6_final.spef $(VIEWS_DIR)/saki_efe.spef
	for step in lef $(TIMING_VIEWS); do \
	    VIEW_STEP=$$step ODB=$(VIEW_RESULTS)/6_final.odb SPEF=$(VIEW_RESULTS)/6_final.spef VIEWS_DIR=$(VIEWS_DIR) \
	        PROJECT_SDC=$(SDC) $(PNR) scripts/views.tcl > $(VIEWS_DIR)/views_$$step.log 2>&1 \
	        || { tail -20 $(VIEWS_DIR)/views_$$step.log; exit 1; }; \
	done
	status=0; \
	for view in $(TIMING_VIEWS); do \
	    log=$(VIEWS_DIR)/views_check_$$view.log; \
	    VIEW=$$view VIEWS_DIR=$(VIEWS_DIR) $(OPENROAD) scripts/views_check.tcl > $$log 2>&1; \
	    code=$$?; \
	    grep "^view " $$log || echo "view $$view FAIL, no result"; \
	    if [ $$code -ne 0 ] || ! grep -q "^view .* PASS," $$log; then echo "  exit $$code, see $$log"; status=1; fi; \
	done; \
	exit $$status
	ls $(VIEWS_DIR)

# IR FEED POINTS
# The bump model of the plan's power grid section, as feed points on the M9 straps of
# the floorplan. The file is committed, and signoff's configuration includes it.
BUMPS ?= signoff/saki_efe.bumps.toml
bump-sources: floorplan
	python3 scripts/bump_sources.py $(RESULTS)/2_floorplan.def $(BUMPS)

# The same bump array shifted by IR_SHIFT_Y um (negative: south), judged by the power
# and ir checks alone. -2.5 um leaves the north edge 49.7 um from the last bump row, the
# farthest that the 50 um pitch allows.
IR_SHIFT_Y ?= -2.5
ir-offset: floorplan
	mkdir -p build/ir-offset
	python3 scripts/bump_sources.py --shift-y $(IR_SHIFT_Y) $(RESULTS)/2_floorplan.def build/ir-offset/saki_efe.bumps.toml
	signoff run signoff/saki_efe.toml -j $(THREADS) --only power,ir -D bumps=build/ir-offset/saki_efe.bumps.toml \
	    --out build/signoff-ir-offset

# CHECKS
check-flow:
	DEF=$(RESULTS)/3_3_place_gp.def SDC=$(SDC) $(OPENROAD) flow/check_flow.tcl

check-floorplan:
	DEF=$(or $(DEF),$(RESULTS)/3_5_place_dp.def) FLOORPLAN=$(LAYOUT_VARIANT) NETLIST=$(LAYOUT_NETLIST) \
	    $(OPENROAD) scripts/check_floorplan.tcl

ci-flow: place-gp check-flow

# The README picture: macros labelled and cells coloured by unit, without wires.
picture-units:
	DEF=$(or $(DEF),$(RESULTS)/6_final.def) PNG=$(or $(PNG),$(FLOW_BUILD)/units.png) python3 scripts/picture_units.py

# The ECO's layout with its new cells (the patch's, their buffers and the new registers) in red.
ECO_CELLS = ^eco_seq_|context_seq_exhausted|seq_pipe\.(write_full|write_exhausted|done_full)
picture-eco:
	DEF=$(ECO_RESULTS)/6_final.def PNG=$(or $(PNG),$(ECO_BUILD)/units.png) HIGHLIGHT='$(ECO_CELLS)' \
	    python3 scripts/picture_units.py

picture:
	DEF=$(or $(DEF),$(RESULTS)/3_6_place_repair_timing.def) PNG=$(FLOW_BUILD)/placement.png QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) flow/picture.tcl

# EQUIVALENCE
equiv: place-gp
	sh tools/equiv.sh $(FLOW_BUILD)/equiv $(RESULTS)/3_3_place_gp.v $(RTL)

# BENCH FROM RANDOM START STATES
# Every sign-off bench run from the start states BENCH_SEEDS draws, on the files RTL names.
bench-random:
	$(BENCH_RANDOM)

# The encap rate sweep on the fixes' sources at CONTEXTS 4, 8 and 16 (interface section 2,
# rates table): every inner length from 256 bytes (512 at CONTEXTS 4) to 600 in each outer
# format. It is not a sign-off run, for its length.
bench-rate-sweep: fixes-source
	$(BENCH_SWEEP)

# CI
# The square derivative's placement runs in the background from the start, beside the
# bench and the 1.0 flow, and its checks follow theirs.
ci:
	signoff run signoff/saki_efe.toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out build/signoff-bench
	$(MAKE) eco-source fixes-source
	rm -f build/ci-square.status
	( $(MAKE) square-place-dp > build/ci-square.log 2>&1; echo $$? > build/ci-square.status ) &
	signoff run signoff/saki_efe_seq_exhausted.toml -j $(THREADS) --only design,bench --out build/signoff-bench-$(ECO_NAME)
	signoff run signoff/saki_efe_$(FIX_NAME).toml -j $(THREADS) --only design,bench --out build/signoff-bench-$(FIX_NAME)
	$(MAKE) bench-rate-sweep
	$(MAKE) ci-flow
	$(MAKE) equiv
	$(MAKE) place-dp
	signoff run signoff/saki_efe.toml -j $(THREADS) --early $(RESULTS)/3_5_place_dp.def --out build/signoff-early
	$(MAKE) check-floorplan
	while [ ! -f build/ci-square.status ]; do sleep 10; done; tail -3 build/ci-square.log; \
	    [ "$$(cat build/ci-square.status)" = 0 ] || { tail -30 build/ci-square.log; exit 1; }
	signoff run signoff/saki_efe_square.toml -j $(THREADS) --early $(SQUARE_RESULTS)/3_5_place_dp.def \
	    --out build/signoff-early-square
	$(MAKE) square-check-floorplan
	$(MAKE) square-check-pins CHECK_DEF=$(SQUARE_RESULTS)/3_5_place_dp.def

clean-flow:
	rm -rf $(FLOW_BUILD)/orfs $(SYNTH_DIR)
