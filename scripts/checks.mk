# The project's own checks, beside the sign-off command. Each runs on the final layout
# unless CHECK_DEF, CHECK_NETLIST or CHAIN_TABLE name other files.

CHECKS_BUILD   = build/checks
CHECK_DEF     ?= $(RESULTS)/6_final.def
CHECK_NETLIST ?= $(RESULTS)/6_final.v
CHECK_SPEF    ?= $(wildcard $(RESULTS)/6_final.spef)
CHAIN_TABLE   ?= $(FLOW_BUILD)/scan_chains.tsv
CHECK_TREE    ?= 1
export BENCH_ROOT
TOP_MAKEFILE  ?= Makefile
FLOW_TARGET   ?= eco-fixes

OWN_CHECKS ?= check-slvt check-outline check-clock-skew check-reset-x check-scan-shift check-idle-power \
              check-mode-switch-netlist

.PHONY: own-checks eco-own-checks fixes-own-checks signoff check-ir-worst check-released $(OWN_CHECKS)

# LAYOUT
check-slvt:
	@mkdir -p $(CHECKS_BUILD)
	DEF=$(CHECK_DEF) $(PNR) scripts/slvt_share.tcl > $(CHECKS_BUILD)/slvt_share.log 2>&1; \
	    status=$$?; grep -h '^slvt_share\|^CHECK' $(CHECKS_BUILD)/slvt_share.log; exit $$status

SYNTH_REFERENCE ?= $(SYNTH_NETLIST)
OUTLINE_CONFIG  ?= flow/config.mk
OUTLINE_RATIO   ?= 1.5
check-outline:
	@mkdir -p $(CHECKS_BUILD)
	DEF=$(CHECK_DEF) NETLIST=$(SYNTH_REFERENCE) CONFIG=$(OUTLINE_CONFIG) RATIO=$(OUTLINE_RATIO) \
	    $(PNR) scripts/outline_check.tcl > $(CHECKS_BUILD)/outline.log 2>&1; \
	    status=$$?; grep -h '^outline_check\|^CHECK' $(CHECKS_BUILD)/outline.log; exit $$status

check-clock-skew:
	$(MAKE) --no-print-directory -f $(TOP_MAKEFILE) clock-skew STAGE=6_final

# SPARE CELLS AND RELEASED PINS
# The spare inventory is written beside the check's log.
check-spares:
	@mkdir -p $(CHECKS_BUILD)
	python3 scripts/spare_check.py $(CHECK_DEF) $(CHECKS_BUILD)/spares.tsv > $(CHECKS_BUILD)/spares.log 2>&1; \
	    status=$$?; cat $(CHECKS_BUILD)/spares.log; exit $$status

# Every signal pin of the layout where the released pin file puts it, in the same order.
check-pins:
	@mkdir -p $(CHECKS_BUILD)
	@python3 scripts/pin_file.py $(CHECK_DEF) $(CHECKS_BUILD)/pins.tcl || { echo "CHECK pins missing equal FAIL"; exit 1; }
	@tail -n +2 $(RELEASED_PINS) > $(CHECKS_BUILD)/pins_released.tcl
	@tail -n +2 $(CHECKS_BUILD)/pins.tcl > $(CHECKS_BUILD)/pins_layout.tcl
	@if diff $(CHECKS_BUILD)/pins_released.tcl $(CHECKS_BUILD)/pins_layout.tcl > $(CHECKS_BUILD)/pins.diff; then \
	    echo "CHECK pins equal equal PASS"; \
	else \
	    head -6 $(CHECKS_BUILD)/pins.diff; echo "CHECK pins differ equal FAIL"; exit 1; \
	fi

# SIMULATION
check-reset-x:
	sh scripts/reset_x.sh $(CHECK_NETLIST)

check-scan-shift:
	sh scripts/scan_shift.sh $(CHECK_NETLIST) $(CHAIN_TABLE)

# Clocks are propagated through the tree (CHECK_TREE=1). Set CHECK_TREE=0 for a layout
# without one, whose clock nets would otherwise be timed as single huge nets.
check-idle-power:
	sh scripts/power_vcd.sh $(CHECK_NETLIST) $(CHECKS_BUILD)/power || \
	    { echo "CHECK idle_power missing 15% FAIL"; exit 1; }
	DEF=$(CHECK_DEF) SPEF=$(CHECK_SPEF) VCD=$(CHECKS_BUILD)/power/workload.vcd \
	    WORKLOAD_LOG=$(CHECKS_BUILD)/power/workload.log CLOCK_TREE=$(CHECK_TREE) \
	    $(PNR) scripts/idle_power.tcl > $(CHECKS_BUILD)/power/idle_power.log 2>&1; \
	    status=$$?; grep -h '^idle_power\|^CHECK' $(CHECKS_BUILD)/power/idle_power.log; exit $$status

# The kit has no models of its tap and fill cells, so empty ones are passed with the netlist.
check-mode-switch-netlist:
	@test -f $(CHECK_NETLIST) || { echo "CHECK mode_switch_netlist missing 0 FAIL"; exit 1; }
	sh scripts/cell_models.sh $(CHECKS_BUILD)/mode_switch $(CHECK_NETLIST)
	sh scripts/mode_switch.sh $(CHECK_NETLIST) $(CHECKS_BUILD)/mode_switch/cells/physical.v \
	    && echo "CHECK mode_switch_netlist 0 0 PASS" || { echo "CHECK mode_switch_netlist 1 0 FAIL"; exit 1; }

# IR AT THE WORST BUMP OFFSET
# The bump array's offset is the chip's. The search finds, for each rail, the shifts in x,
# in y and in both that leave a point of the die farthest from a bump of that rail, and
# signoff's power and ir checks run once at each distinct shift with bump feed points of
# their own. Every rail's drop must stay within IR_SHARE percent, the block's share of the
# 2% where a top adds its own drop.
SIGNOFF_CONFIG ?= signoff/saki_efe.toml
IR_SHARE ?= 2.0
IR_BUILD = $(CHECKS_BUILD)/ir-offset
check-ir-worst:
	@rm -rf $(IR_BUILD); mkdir -p $(IR_BUILD)
	cd scripts && python3 bump_offset.py $(abspath $(RESULTS)/2_floorplan.def) > $(abspath $(IR_BUILD))/offsets.txt || \
	    { echo "CHECK ir_worst_offset missing 2% FAIL"; exit 1; }
	@cat $(IR_BUILD)/offsets.txt
	@sed -n 's/^bump_offset: worst [A-Z]*_[a-z]* \([-0-9.]*\) \([-0-9.]*\),.*/\1 \2/p' $(IR_BUILD)/offsets.txt | sort -u \
	    > $(IR_BUILD)/shifts.txt
	@test -s $(IR_BUILD)/shifts.txt || { echo "CHECK ir_worst_offset missing 2% FAIL"; exit 1; }
	@status=0; index=0; \
	while read -r shift_x shift_y; do \
	    index=$$((index + 1)); \
	    python3 scripts/bump_sources.py --shift-x $$shift_x --shift-y $$shift_y $(RESULTS)/2_floorplan.def \
	        $(IR_BUILD)/bumps_$$index.toml > /dev/null || status=1; \
	    ( signoff run $(SIGNOFF_CONFIG) -j 2 -v --only power,ir -D bumps=$(IR_BUILD)/bumps_$$index.toml \
	        --out $(IR_BUILD)/signoff_$$index > $(IR_BUILD)/signoff_$$index.log 2>&1 ) & \
	done < $(IR_BUILD)/shifts.txt; \
	wait; \
	index=0; \
	while read -r shift_x shift_y; do \
	    index=$$((index + 1)); \
	    log=$(IR_BUILD)/signoff_$$index.log; \
	    echo "== shift x $$shift_x um, y $$shift_y um"; \
	    grep -E "^ *(PASS|FAIL|ERROR) +(power|ir) |drop" $$log || { echo "  no power or ir verdict in $$log"; status=1; }; \
	    grep -qE "^ *PASS +ir " $$log || status=1; \
	done < $(IR_BUILD)/shifts.txt; \
	python3 scripts/ir_share.py $(IR_SHARE) $(IR_BUILD)/signoff_*/report.json || status=1; \
	if [ $$status -ne 0 ]; then echo "CHECK ir_worst_offset exceeded $(IR_SHARE)% FAIL"; exit 1; fi; \
	echo "CHECK ir_worst_offset within $(IR_SHARE)% PASS"

# RELEASED LAYOUTS
check-released:
	sh scripts/released_layouts.sh

# ALL CHECKS
# Every check runs, and the target fails at the end if any of them failed.
own-checks:
	@failed=""; \
	for target in $(OWN_CHECKS); do \
	    echo "== $$target"; \
	    $(MAKE) --no-print-directory -f $(TOP_MAKEFILE) $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks passed"

# SIGN-OFF
# From a clean checkout: the flow to the final 1.0 layout, the release 1.1 ECO on it, the
# fixes ECO on that, and the square derivative's full layout, then the check that the rebuilt 1.0 and 1.1 layouts equal
# the released ones, the rebuild of release 1.2's pin stage and its comparison with the pin
# file, and for each layout the sign-off command and the project's own checks.
# Each step runs even when one before it failed. SIGNOFF_FLAGS adds options to the sign-off
# command (--release for a release run).
SIGNOFF_FLAGS ?=
ECO_CHECK_FOLDERS = RESULTS=$(ECO_RESULTS) REPORTS=$(ECO_REPORTS) CHAIN_TABLE=$(ECO_BUILD)/scan_chains.tsv \
    CHECKS_BUILD=build/checks-$(ECO_NAME) BENCH_ROOT=$(ECO_SRC)

eco-own-checks: eco-source
	$(MAKE) --no-print-directory -f $(TOP_MAKEFILE) $(ECO_CHECK_FOLDERS) own-checks

FIX_CHECK_FOLDERS = RESULTS=$(FIX_RESULTS) REPORTS=$(FIX_REPORTS) CHAIN_TABLE=$(FIX_BUILD)/scan_chains.tsv \
    CHECKS_BUILD=build/checks-$(FIX_NAME) BENCH_ROOT=$(FIX_SRC)

fixes-own-checks: fixes-source
	$(MAKE) --no-print-directory -f $(TOP_MAKEFILE) $(FIX_CHECK_FOLDERS) own-checks

# The sign-off runs go in batches of at most two side by side, 1.0 with 1.1, then the
# fixes ECO, then the square, and print their reports when all have ended. Each run's own
# process holds about 8 GB, and three side by side with their jobs ran out of the 47 GB of
# memory.
SIGNOFF_BATCHES ?= saki_efe:6,saki_efe_$(ECO_NAME):6 saki_efe_$(FIX_NAME):12 saki_efe_square:12
SIGNOFF_RUNS = saki_efe saki_efe_$(ECO_NAME) saki_efe_$(FIX_NAME) saki_efe_square
signoff:
	@failed=""; \
	$(MAKE) --no-print-directory -f $(TOP_MAKEFILE) $(FLOW_TARGET) || failed="$$failed flow"; \
	$(MAKE) --no-print-directory -f $(TOP_MAKEFILE) square-eco || failed="$$failed flow-square"; \
	$(MAKE) --no-print-directory -f $(TOP_MAKEFILE) check-released || failed="$$failed released-layouts"; \
	$(MAKE) --no-print-directory -f $(TOP_MAKEFILE) release12-pins || failed="$$failed release-1.2-pins"; \
	$(MAKE) --no-print-directory -f $(TOP_MAKEFILE) check-released-pins || failed="$$failed released-pins"; \
	$(MAKE) --no-print-directory -f $(TOP_MAKEFILE) bump-sources || failed="$$failed bump-sources"; \
	$(MAKE) --no-print-directory -f $(TOP_MAKEFILE) square-bump-sources || failed="$$failed bump-sources-square"; \
	mkdir -p build/signoff; \
	for batch in $(SIGNOFF_BATCHES); do \
	    for run in $$(echo $$batch | tr , ' '); do \
	        name=$${run%:*}; jobs=$${run#*:}; \
	        ( signoff run signoff/$$name.toml -j $$jobs $(SIGNOFF_FLAGS) --out build/signoff/$$name \
	            > build/signoff/$$name.log 2>&1; echo $$? > build/signoff/$$name.status ) & \
	    done; \
	    wait; \
	done; \
	for name in $(SIGNOFF_RUNS); do \
	    echo "== signoff run signoff/$$name.toml"; \
	    cat build/signoff/$$name.log; \
	    [ "$$(cat build/signoff/$$name.status 2>/dev/null)" = 0 ] || failed="$$failed signoff-$$name"; \
	done; \
	$(MAKE) --no-print-directory -f $(TOP_MAKEFILE) own-checks || failed="$$failed own-checks"; \
	$(MAKE) --no-print-directory -f $(TOP_MAKEFILE) eco-own-checks || failed="$$failed own-checks-$(ECO_NAME)"; \
	$(MAKE) --no-print-directory -f $(TOP_MAKEFILE) fixes-own-checks || failed="$$failed own-checks-$(FIX_NAME)"; \
	$(MAKE) --no-print-directory -f $(TOP_MAKEFILE) square-own-checks || failed="$$failed own-checks-square"; \
	if [ -n "$$failed" ]; then echo "make signoff failed:$$failed"; exit 1; fi; \
	echo "make signoff passed"
