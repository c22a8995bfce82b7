# bench, protocol models, sign-off and continuous integration

SIGNOFF_CONFIG := signoff/ll_port.toml
SIGNOFF := signoff
MODEL_DIR := $(BUILD)/model
MODELS_MURPHI := $(wildcard model/*.m)

.PHONY: bench link-bench mutants model signoff early ci views bump-map

# The memories' timing views for sign-off: the kit's, without the
# placeholder power figures, since the specification estimates their power.
VIEWS := $(BUILD)/views
views: $(foreach macro,$(MACROS),$(VIEWS)/$(macro).lib)
$(VIEWS)/%.lib: scripts/macro_views.py
	@$(PYTHON) scripts/macro_views.py --lib $(PLATFORM_DIR)/lib/NLDM/$*.lib --out $@

# bench and mutants on the RTL, as sign-off judges them
bench: views
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -D build=$(BUILD) --only lock,design,bench -j 4 --out $(BUILD)/signoff/bench

# Two ports linked lane to lane, on the simulator. Sign-off's bench holds
# the design once, as dut, so this run stands outside it. RTL takes another
# copy of the sources (make link-bench RTL="...").
LINK_BENCH ?= $(BUILD)/link_bench
LINK_ROOT ?= .
LINK_FILES = $(addprefix $(LINK_ROOT)/,tests/cases/ll_flit_vectors.sv tb/ll_ref_pkg.sv tb/ll_score_pkg.sv tb/ll_lanes_pkg.sv \
    tb/ll_crossbar_pkg.sv tb/ll_link_tb.sv)
LINK_SEED ?= 1
LINK_PERIOD ?= 0.9433
link-bench:
	@mkdir -p $(LINK_BENCH)
	@printf '%s\n' $(wildcard $(dir $(firstword $(RTL)))macros/*.sv) tests/models/*.sv $(RTL) $(LINK_FILES) > $(LINK_BENCH)/files.f
	@echo "== linked ports, seed $(LINK_SEED)"
	@sh tools/simulate.sh $(LINK_BENCH)/files.f ll_link_tb $(LINK_SEED) --timescale 1ns/1ps +test=linked \
	    +period_ns=$(LINK_PERIOD) $(LINK_ARGS) > $(LINK_BENCH)/run.log 2>&1; \
	grep -E '(ERROR|BENCH)' $(LINK_BENCH)/run.log | head -3; \
	test "$$(grep -v '^- ' $(LINK_BENCH)/run.log | grep -E '^(BENCH|ERROR)' | tail -1)" = "BENCH PASS" && \
	    ! grep -qE '^(ERROR|BENCH FAIL)' $(LINK_BENCH)/run.log

mutants: views
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -D build=$(BUILD) --only lock,design,bench,coverage,mutants -j 8 --out $(BUILD)/signoff/mutants

# model-check the link protocol, outside CI
model: $(patsubst model/%.m,$(MODEL_DIR)/%.log,$(MODELS_MURPHI))
$(MODEL_DIR)/%.log: model/%.m
	@mkdir -p $(MODEL_DIR)
	@echo "== model $*"
	@command -v rumur >/dev/null || { echo "model: rumur is not installed"; exit 1; }
	@rumur --quiet --threads 4 --output $(MODEL_DIR)/$*.c $<
	@cc -O2 -mcx16 -o $(MODEL_DIR)/$* $(MODEL_DIR)/$*.c -lpthread
	@timeout 420 $(MODEL_DIR)/$* > $@.new 2>&1 || { tail -20 $@.new; exit 1; }
	@grep -E "states|No error found" $@.new | tail -3
	@mv $@.new $@

# constraints and taps on the placed layout
early: $(PNR)/3_2_place.odb views
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -D build=$(BUILD) --early $(PNR)/3_2_place.def --out $(BUILD)/signoff/early

# Whole sign-off of release 1.2.2 (the speed grade), release 1.1.2 and
# release 1.0, one after the other, the newest first. The project's own
# reports on the two new layouts, the linked ports and the pointer bench on
# both RTLs run whatever sign-off's verdict, and the target fails if any of
# them does. Release 1.0's configuration stays open on the items that ECO 1
# fixes. Its own reports are not run again: its layout is unchanged, and the
# idle-power report needs a bench run that passes, which release 1.0 no
# longer gives. SIGNOFF_FLAGS takes --record or --release for releases
# 1.1.2 and 1.2.2, RELEASE_SIGNOFF_FLAGS --record for release 1.0.
SIGNOFF_FLAGS ?=
RELEASE_SIGNOFF_FLAGS ?=
signoff: finish eco2 grade views
	@status=0; \
	$(SIGNOFF) run $(GRADE_SIGNOFF_CONFIG) -D build=$(BUILD) -j 8 $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(GRADE_LEVEL) || status=1; \
	$(MAKE) grade-reports || status=1; \
	$(MAKE) grade-link-bench || status=1; \
	$(MAKE) grade-pointer-bench || status=1; \
	$(SIGNOFF) run $(ECO2_SIGNOFF_CONFIG) -D build=$(BUILD) -j 8 $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(ECO2_LEVEL) || status=1; \
	$(MAKE) eco2-reports || status=1; \
	$(MAKE) eco2-link-bench || status=1; \
	$(MAKE) eco2-pointer-bench || status=1; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -D build=$(BUILD) -j 8 $(RELEASE_SIGNOFF_FLAGS) --out $(BUILD)/signoff/ll_port || status=1; \
	exit $$status

# Print the supply sources of the bump map that the block requires, for
# [power] in the sign-off configuration.
BUMP_MAP := --pitch 36 --size 16 --origin 23.6 21.7 --columns 6 --rows 4 --first VSS
bump-map: $(PNR)/final.def
	@$(PYTHON) scripts/bump_map.py --def $(PNR)/final.def $(BUMP_MAP) --format toml

# The landing test: release 1.0's bench, which stays open on the rows
# that ECO 1 fixes, then release 1.1.2's bench, coverage and mutants, the
# linked ports, the pointer bench on both RTLs and the speed grade's bench,
# and beside them release 1.0's flow through placement with its checks
.PHONY: ci-function ci-layout
ci: views
	$(MAKE) -j 2 --output-sync=line ci-function ci-layout

ci-function:
	$(MAKE) -j 1 bench
	$(MAKE) -j 1 eco2-mutants
	$(MAKE) -j 1 eco2-link-bench
	$(MAKE) -j 1 eco2-pointer-bench
	$(MAKE) -j 1 grade-bench
	$(MAKE) -j 1 grade-pointer-bench

ci-layout:
	$(MAKE) -j 1 check-sdc place check-floorplan check-floorplan-bad check-grid-bad equiv early
