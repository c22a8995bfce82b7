# Release 1.1.2: release 1.1's RTL with the patches of ECO 2 and ECO 3,
# laid out again at 1.06 GHz in release 1.0's outline and pins
# (configuration ll_port_eco1)

ECO2 := $(BUILD)/eco2
ECO2_PATCH := eco/ll_eco2.patch
ECO3_PATCH := eco/ll_eco3.patch
ECO2_LEVEL := ll_port_eco1
ECO2_SOURCE := $(ECO2)/src
ECO2_RTL = $(ECO2_SOURCE)/rtl/ll_pkg.sv $(filter-out $(ECO2_SOURCE)/rtl/ll_pkg.sv,$(patsubst rtl/%,$(ECO2_SOURCE)/rtl/%,$(sort $(wildcard rtl/*.sv))))
ECO2_PNR := $(ECO2)/pnr
ECO2_SIGNOFF_CONFIG := signoff/$(ECO2_LEVEL).toml
ECO2_EDITS := flow/port_buffers.tcl
ECO2_FLOW = $(MAKE) --no-print-directory BUILD=$(ECO2) SDC=$(SDC) RTL="$(ECO2_RTL)" \
    PIN_DEF=$(PNR)/final.def ECO_EDITS=$(ECO2_EDITS)

# Copy the sources, the bench and the design description, and apply the
# patches in order. LEVEL_PATCHES lists them.
define level_sources
	@rm -rf $(1) && mkdir -p $(1)/tests
	@cp -r rtl tb design.json $(1)/
	@cp -r tests/cases tests/models $(1)/tests/
	@for patch in $(2); do patch -d $(1) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; done
endef

.PHONY: eco2 eco2-rtl eco2-synth eco2-place eco2-cts eco2-route eco2-finish eco2-bench eco2-mutants \
    eco2-link-bench eco2-pointer-bench eco2-reports eco2-early

# the patched RTL and bench, and their design description
eco2-rtl: $(ECO2)/design.json
$(ECO2)/rtl.sha: FORCE
	$(call fingerprint,$(RTL) $(wildcard rtl/macros/*.sv) $(wildcard tb/*.sv) $(wildcard tests/cases/*.sv) tests/models/*.sv \
	    design.json $(ECO_PATCH) $(ECO2_PATCH) $(ECO3_PATCH) scripts/level_design.py)
$(ECO2)/design.json: $(ECO2)/rtl.sha
	@echo "== release 1.1.2: patched RTL and bench"
	$(call level_sources,$(ECO2_SOURCE),$(ECO_PATCH) $(ECO2_PATCH) $(ECO3_PATCH))
	@$(PYTHON) scripts/level_design.py --design $(ECO2_SOURCE)/design.json --rtl $(ECO2_SOURCE)/rtl \
	    --bench-root $(ECO2_SOURCE) --period 0.9433 --out $@

# layout stages in the level's build folder, each saving its database;
# release 1.0's routed DEF gives the pins
eco2-synth: eco2-rtl
	@$(ECO2_FLOW) synth
eco2-place: eco2-rtl finish
	@$(ECO2_FLOW) place
eco2-cts: eco2-rtl finish
	@$(ECO2_FLOW) cts
eco2-route: eco2-rtl finish
	@$(ECO2_FLOW) route
eco2-finish: eco2-rtl finish
	@$(ECO2_FLOW) finish
eco2: eco2-rtl finish
	@$(ECO2_FLOW) timing-eco

# bench and mutants, as sign-off judges them
eco2-bench: views eco2-rtl
	$(SIGNOFF) run $(ECO2_SIGNOFF_CONFIG) -D build=$(BUILD) --only lock,design,bench -j 4 --out $(BUILD)/signoff/eco2_bench
eco2-mutants: views eco2-rtl
	$(SIGNOFF) run $(ECO2_SIGNOFF_CONFIG) -D build=$(BUILD) --only lock,design,bench,coverage,mutants -j 8 --out $(BUILD)/signoff/eco2_mutants
eco2-early: eco2-place views
	$(SIGNOFF) run $(ECO2_SIGNOFF_CONFIG) -D build=$(BUILD) --early $(ECO2_PNR)/3_2_place.def --out $(BUILD)/signoff/eco2_early

# the two linked ports
eco2-link-bench: eco2-rtl
	@$(MAKE) --no-print-directory link-bench RTL="$(ECO2_RTL)" LINK_ROOT=$(ECO2_SOURCE) LINK_BENCH=$(ECO2)/link_bench

# The pointer flip-flops of the elastic buffer and the transmit FIFO, each
# taking its old or its new value where an asynchronous reset meets a step.
# Sign-off's bench runs on the netlists too, where the registers have other
# names, so this bench runs on the RTL alone.
POINTER_BENCH_SEEDS ?= 1 2 3
POINTER_BENCH_FILES = $(wildcard rtl/macros/*.sv) tests/models/ICGx2_ASAP7_75t_L.sv $(1) $(2)/tb/ll_pointer_reset_tb.sv
define pointer_bench
	@mkdir -p $(2)
	@printf '%s\n' $(call POINTER_BENCH_FILES,$(1),$(3)) > $(2)/files.f
	@for seed in $(POINTER_BENCH_SEEDS); do \
	    echo "== pointer bench, seed $$seed"; \
	    sh tools/simulate.sh $(2)/files.f ll_pointer_reset_tb $$seed --timescale 1ns/1ps $(4) > $(2)/run_$$seed.log 2>&1; \
	    grep -E '^(ERROR|BENCH)' $(2)/run_$$seed.log | head -3; \
	    test "$$(grep -E '^(BENCH|ERROR)' $(2)/run_$$seed.log | tail -1)" = "BENCH PASS" \
	        && ! grep -qE '^(ERROR|BENCH FAIL)' $(2)/run_$$seed.log || exit 1; \
	done
endef
eco2-pointer-bench: eco2-rtl
	$(call pointer_bench,$(ECO2_RTL),$(ECO2)/pointer_bench,$(ECO2_SOURCE))

# the project's own reports on the level's layout
eco2-reports:
	$(MAKE) reports REPORTS=$(ECO2)/reports SIGNED=$(BUILD)/signoff/$(ECO2_LEVEL) FINAL_DEF=$(ECO2_PNR)/7_eco.def \
	    FLOORPLAN_DEF=$(ECO2_PNR)/2_1_floorplan.def CHAIN_LIST=$(ECO2_PNR)/scan_chains.txt RTL="$(ECO2_RTL)" \
	    BENCH_ROOT=$(ECO2_SOURCE)

# picture of the level's routed layout
.PHONY: eco2-image
eco2-image: doc/images/release_1_1_2_layout.png
doc/images/release_1_1_2_layout.png: $(ECO2_PNR)/7_eco.def flow/image.tcl
	@mkdir -p $(@D) $(ECO2)/image
	@env QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(ECO2_PNR)/7_eco.def IMAGE_FILE=$(ECO2)/image/layout.png \
	    $(OPENROAD) -exit -no_splash flow/image.tcl > $(ECO2)/image/layout.log 2>&1 || { tail -20 $(ECO2)/image/layout.log; exit 1; }
	@convert $(ECO2)/image/layout.png -resize 720x PNG8:$@

# ECO 2's new tests on the RTL that they were written against: each must
# fail there. The present RTL takes the new bench from the patched copy.
# Outside CI and sign-off; eco2-before and grade-before last ran at commit
# 5f1f7ea, with ECO 2's bench.
BEFORE_TESTS := l1_traffic l1_tx_reset
BEFORE_BENCH := tests/cases/ll_flit_vectors.sv tb/ll_ref_pkg.sv tb/ll_score_pkg.sv tb/ll_lanes_pkg.sv \
    tb/ll_partner_pkg.sv tb/ll_crossbar_pkg.sv tb/ll_port_tb.sv
define tests_before
	$(call level_sources,$(1)/src,$(2))
	@rm -rf $(1)/src/tb && cp -r $(3)/tb $(1)/src/tb
	@rtl="$(1)/src/rtl/ll_pkg.sv $$(ls $(1)/src/rtl/*.sv | grep -v '/ll_pkg.sv$$')"; \
	printf '%s\n' $(wildcard rtl/macros/*.sv) tests/models/*.sv $$rtl $(addprefix $(1)/src/,$(BEFORE_BENCH)) > $(1)/port.f; \
	printf '%s\n' $(wildcard rtl/macros/*.sv) tests/models/ICGx2_ASAP7_75t_L.sv $$rtl $(1)/src/tb/ll_pointer_reset_tb.sv > $(1)/pointer.f
	@for test in $(BEFORE_TESTS); do \
	    echo "== $$test on the present RTL"; \
	    sh tools/simulate.sh $(1)/port.f ll_port_tb 1 --timescale 1ns/1ps +test=$$test $(4) > $(1)/$$test.log 2>&1; \
	    grep -m 1 -E '^BENCH' $(1)/$$test.log || { echo "tests-before: $$test did not run, log $(1)/$$test.log"; exit 1; }; \
	    grep -q '^BENCH FAIL' $(1)/$$test.log || { echo "tests-before: $$test does not fail on the present RTL"; exit 1; }; \
	done
	@for part in eb fifo; do \
	    echo "== pointer bench, part $$part, on the present RTL"; \
	    sh tools/simulate.sh $(1)/pointer.f ll_pointer_reset_tb 1 --timescale 1ns/1ps +part=$$part $(4) > $(1)/pointer_$$part.log 2>&1; \
	    grep -m 1 -E '^BENCH' $(1)/pointer_$$part.log || { echo "tests-before: the pointer bench did not run, log $(1)/pointer_$$part.log"; exit 1; }; \
	    grep -q '^BENCH FAIL' $(1)/pointer_$$part.log || { echo "tests-before: the pointer bench, part $$part, does not fail on the present RTL"; exit 1; }; \
	done
	@echo "tests-before: every new test fails on the present RTL, as it must"
endef
.PHONY: eco2-before
eco2-before: eco2-rtl
	$(call tests_before,$(ECO2)/before,$(ECO_PATCH),$(ECO2_SOURCE))
