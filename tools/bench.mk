# BENCH FROM RANDOM START STATES
# The sign-off bench starts every register at 0, and the mutants check also at 1, which hides
# a register that is never loaded or reset. Here the bench is four-state and saki_efe runs in
# two states from a start drawn anew for each seed, memories included. power_on_stopped is not
# a sign-off run, because the 1.0 RTL fails it from a start of all ones.
BENCH_BUILD  ?= build/bench-random
BENCH_DESIGN ?= design.json
BENCH_INC    ?= tb
BENCH_SEEDS  ?= 1 2 3 4
BENCH_EXTRA  ?= power_on_stopped
BENCH_RUNS   ?= $(shell sed -n 's/.*"+test=\([a-z_]*\)".*/\1/p' $(BENCH_DESIGN)) $(BENCH_EXTRA)
BENCH_FILES   = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(BENCH_DESIGN)"))["bench"]["files"]))')
BENCH_SIM    = poppy sim --threads 1 --seed 1 --timescale 1ns/1ps -f $(BENCH_BUILD)/files.f --top saki_efe_tb

# Every run of every seed goes, and the recipe fails at the end if one failed. A run passes
# with exit status 0, BENCH PASS as its last line and no ERROR line.
define BENCH_RANDOM
@mkdir -p $(BENCH_BUILD)
@sh scripts/cell_models.sh $(BENCH_BUILD) $(RTL)
@{ cat $(BENCH_BUILD)/cells.f; echo +incdir+$(BENCH_INC); printf '%s\n' $(RTL) $(BENCH_FILES); } > $(BENCH_BUILD)/files.f
@failed=""; start=$$(date +%s); \
for seed in $(BENCH_SEEDS); do \
    for run in $(BENCH_RUNS); do \
        log=$(BENCH_BUILD)/$$run.start$$seed.log; \
        $(BENCH_SIM) --two-state=random:$$seed --two-state-module saki_efe +test=$$run +period_ns=1 > $$log 2>&1; \
        code=$$?; \
        if [ $$code -eq 0 ] && [ "$$(tail -1 $$log)" = "BENCH PASS" ] && ! grep -q '^ERROR' $$log; then \
            echo "bench-random $$run start $$seed: pass"; \
        else \
            echo "bench-random $$run start $$seed: FAIL, exit status $$code ($$log)"; \
            grep -h '^ERROR' $$log | head -3 | sed 's/^/  /'; \
            failed="$$failed $$run/$$seed"; \
        fi; \
    done; \
done; \
echo "bench-random: $$(( $$(date +%s) - start )) s"; \
if [ -n "$$failed" ]; then echo "bench-random failed:$$failed"; exit 1; fi; \
echo "bench-random passed"
endef

# ENCAP RATE SWEEP AT EACH CONTEXTS
# The bench's encap_rate_sweep on a copy of SWEEP_ROOT's RTL for each CONTEXTS in
# SWEEP_CONTEXTS, set in saki_pkg. The sed must change the line, and a run passes as above.
SWEEP_BUILD    ?= build/rate-sweep
SWEEP_ROOT     ?= $(FIX_SRC)
SWEEP_CONTEXTS ?= 4 8 16
SWEEP_FILES     = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(SWEEP_ROOT)/design.json"))["bench"]["files"]))')

define BENCH_SWEEP
@failed=""; start=$$(date +%s); \
for contexts in $(SWEEP_CONTEXTS); do \
    dir=$(SWEEP_BUILD)/contexts$$contexts; log=$$dir/encap_rate_sweep.log; \
    rm -rf $$dir; mkdir -p $$dir; cp -r $(SWEEP_ROOT)/rtl $$dir/rtl; \
    sed -i "s/^\(  localparam int CONTEXTS = \)[0-9]*;/\1$$contexts;/" $$dir/rtl/saki_pkg.sv; \
    if ! grep -q "^  localparam int CONTEXTS = $$contexts;" $$dir/rtl/saki_pkg.sv; then \
        echo "bench-rate-sweep: CONTEXTS not set to $$contexts in $$dir/rtl/saki_pkg.sv"; failed="$$failed $$contexts"; continue; \
    fi; \
    sh scripts/cell_models.sh $$dir $$dir/rtl/*.sv; \
    { cat $$dir/cells.f; echo +incdir+$(SWEEP_ROOT)/tb; echo $$dir/rtl/saki_pkg.sv; \
      ls $$dir/rtl/*.sv | grep -v '/saki_pkg\.sv$$'; printf '%s\n' $(SWEEP_FILES); } > $$dir/files.f; \
    poppy sim --threads 1 --seed 1 --timescale 1ns/1ps -f $$dir/files.f --top saki_efe_tb \
        +test=encap_rate_sweep +contexts=$$contexts +period_ns=1 > $$log 2>&1; \
    code=$$?; \
    if [ $$code -eq 0 ] && [ "$$(tail -1 $$log)" = "BENCH PASS" ] && ! grep -q '^ERROR' $$log; then \
        echo "bench-rate-sweep CONTEXTS $$contexts: pass ($$(grep -h '^\[encap_rate_sweep\] rate sweep' $$log))"; \
    else \
        echo "bench-rate-sweep CONTEXTS $$contexts: FAIL, exit status $$code ($$log)"; \
        grep -h '^ERROR' $$log | head -4 | sed 's/^/  /'; \
        failed="$$failed $$contexts"; \
    fi; \
done; \
echo "bench-rate-sweep: $$(( $$(date +%s) - start )) s"; \
if [ -n "$$failed" ]; then echo "bench-rate-sweep failed at CONTEXTS:$$failed"; exit 1; fi; \
echo "bench-rate-sweep passed"
endef
