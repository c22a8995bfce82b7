# Regression of the bench over many seeds, outside CI

REGRESSION := $(BUILD)/regression
REGRESSION_RTL ?= $(ECO2_RTL)
REGRESSION_DESIGN ?= $(ECO2)/design.json
REGRESSION_BENCH ?= $(ECO2_SOURCE)
REGRESSION_TESTS := abort config fec init l1 one_vc replay reset_min resets skew slip workload
REGRESSION_SEEDS ?= 1-50
REGRESSION_LINK_SEEDS ?= 1-10
REGRESSION_JOBS ?= 12
REGRESSION_PERIODS ?= 0.9433 0.8333
REGRESSION_NAME ?= regression_1_1_2
REGRESSION_TITLE ?= Regression of release 1.1.2

# The speed grade's quiet time and replay timeout exceed release 1.1's
# counts, so at 0.8333 ns release 1.1 is judged at its own counts and the
# case that shows the shortfall is left out (see the record).
REGRESSION_ARGS ?= 0.8333=+release_1_1_counts
REGRESSION_FILES = $(wildcard rtl/macros/*.sv) tests/models/ICGx2_ASAP7_75t_L.sv $(REGRESSION_RTL) $(BENCH_FILES)

# Verilator options of sign-off's own bench build, whose random streams the
# seeds of sign-off's bench runs follow
VERILATOR_BENCH_OPTIONS := --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
    --x-initial unique --x-assign unique --cc --main --exe --prefix Vbench -o bench

.PHONY: regression regression-benches
regression regression-benches: BENCH_ROOT = $(REGRESSION_BENCH)
regression-benches: $(REGRESSION_DESIGN)
	@echo "== regression: bench builds"
	@rm -rf $(REGRESSION)/verilator && mkdir -p $(REGRESSION)/verilator
	@verilator $(VERILATOR_BENCH_OPTIONS) --Mdir $(REGRESSION)/verilator --top-module ll_port_tb \
	    -Itests/cases -Itb $(REGRESSION_FILES) > $(REGRESSION)/verilator.log 2>&1 \
	    || { tail -20 $(REGRESSION)/verilator.log; exit 1; }
	@$(MAKE) -s -C $(REGRESSION)/verilator -f Vbench.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1 >> $(REGRESSION)/verilator.log 2>&1 \
	    || { tail -20 $(REGRESSION)/verilator.log; exit 1; }
	@sh tools/compile_bench.sh $(REGRESSION)/simulator ll_port_tb $(REGRESSION_FILES) > $(REGRESSION)/simulator.log 2>&1 \
	    || { tail -20 $(REGRESSION)/simulator.log; exit 1; }

# Every bench test at every seed on both builds, then the linked ports, four
# simulation threads a run, once for each core period
regression: regression-benches
	@status=0; for period in $(REGRESSION_PERIODS); do \
	    $(PYTHON) scripts/regression.py --out $(REGRESSION)/$$period \
	        --record runs/$(REGRESSION_NAME)_$$(echo $$period | tr . _).rst --title "$(REGRESSION_TITLE) at $$period ns" \
	        --period $$period $(foreach pair,$(REGRESSION_ARGS),--period-args "$(pair)") \
	        --bench verilator=$(REGRESSION)/verilator/bench --bench simulator=$(REGRESSION)/simulator/bench \
	        --tests $(REGRESSION_TESTS) --seeds $(REGRESSION_SEEDS) --link-seeds $(REGRESSION_LINK_SEEDS) \
	        --link-command "$(MAKE) --no-print-directory link-bench RTL=\"$(REGRESSION_RTL)\" LINK_SEED={seed} LINK_BENCH={folder} LINK_PERIOD=$$period LINK_ARGS=\"{plusargs}\"" \
	        --jobs $(REGRESSION_JOBS) || status=1; \
	done; exit $$status
