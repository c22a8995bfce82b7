# Speed grade ll_port_1200: release 1.1.2's function laid out again with
# core_clk at 0.8333 ns, in release 1.0's outline and pins (release 1.2.2)

GRADE := $(BUILD)/grade
GRADE_LEVEL := ll_port_1200
GRADE_PATCH := grade/ll_1200.patch
GRADE_PERIOD_NS := 0.8333
GRADE_SDC := constraints/$(GRADE_LEVEL)/func.sdc
GRADE_SETTINGS := flow/$(GRADE_LEVEL).tcl
GRADE_SOURCE := $(GRADE)/src
GRADE_RTL = $(GRADE_SOURCE)/rtl/ll_pkg.sv $(filter-out $(GRADE_SOURCE)/rtl/ll_pkg.sv,$(patsubst rtl/%,$(GRADE_SOURCE)/rtl/%,$(sort $(wildcard rtl/*.sv))))
GRADE_PNR := $(GRADE)/pnr
GRADE_SIGNOFF_CONFIG := signoff/$(GRADE_LEVEL).toml
GRADE_ECO_EDITS := flow/port_buffers.tcl
GRADE_FLOW = $(MAKE) --no-print-directory BUILD=$(GRADE) SDC=$(GRADE_SDC) RTL="$(GRADE_RTL)" \
    LEVEL_SETTINGS=$(GRADE_SETTINGS) PIN_DEF=$(PNR)/final.def ECO_EDITS=$(GRADE_ECO_EDITS)

.PHONY: grade grade-rtl grade-synth grade-place grade-cts grade-route grade-finish grade-eco \
    grade-bench grade-mutants grade-link-bench grade-pointer-bench grade-regression grade-reports grade-early

# the grade's RTL and bench: a copy of the release's with the patches of
# ECO 1, ECO 2, ECO 3 and the grade
grade-rtl: $(GRADE)/design.json
$(GRADE)/rtl.sha: FORCE
	$(call fingerprint,$(RTL) $(wildcard rtl/macros/*.sv) $(wildcard tb/*.sv) $(wildcard tests/cases/*.sv) tests/models/*.sv \
	    design.json $(ECO_PATCH) $(ECO2_PATCH) $(ECO3_PATCH) $(GRADE_PATCH) scripts/level_design.py $(GRADE_SDC))
$(GRADE)/design.json: $(GRADE)/rtl.sha
	@echo "== $(GRADE_LEVEL): patched RTL and bench"
	$(call level_sources,$(GRADE_SOURCE),$(ECO_PATCH) $(ECO2_PATCH) $(ECO3_PATCH) $(GRADE_PATCH))
	@$(PYTHON) scripts/level_design.py --design $(GRADE_SOURCE)/design.json --rtl $(GRADE_SOURCE)/rtl \
	    --bench-root $(GRADE_SOURCE) --period $(GRADE_PERIOD_NS) --sdc $(GRADE_SDC) --out $@

# layout stages in the grade's build folder, each saving its database;
# release 1.0's routed DEF gives the pins
grade-synth: grade-rtl
	@$(GRADE_FLOW) synth
grade-place: grade-rtl finish
	@$(GRADE_FLOW) place
grade-cts: grade-rtl finish
	@$(GRADE_FLOW) cts
grade-route: grade-rtl finish
	@$(GRADE_FLOW) route
grade-finish: grade-rtl finish
	@$(GRADE_FLOW) finish
grade-eco: grade-rtl finish
	@$(GRADE_FLOW) timing-eco
grade: grade-eco

# bench and mutants on the grade's RTL, as sign-off judges them
grade-bench: views grade-rtl
	$(SIGNOFF) run $(GRADE_SIGNOFF_CONFIG) -D build=$(BUILD) --only lock,design,bench -j 4 --out $(BUILD)/signoff/grade_bench
grade-mutants: views grade-rtl
	$(SIGNOFF) run $(GRADE_SIGNOFF_CONFIG) -D build=$(BUILD) --only lock,design,bench,coverage,mutants -j 8 --out $(BUILD)/signoff/grade_mutants

# constraints and taps on the grade's placement
grade-early: grade-place views
	$(SIGNOFF) run $(GRADE_SIGNOFF_CONFIG) -D build=$(BUILD) --early $(GRADE_PNR)/3_2_place.def --out $(BUILD)/signoff/grade_early

# the two linked ports on the grade's RTL at its core period
GRADE_LINK_BENCH ?= $(GRADE)/link_bench
grade-link-bench: grade-rtl
	@$(MAKE) --no-print-directory link-bench RTL="$(GRADE_RTL)" LINK_ROOT=$(GRADE_SOURCE) LINK_BENCH=$(GRADE_LINK_BENCH) \
	    LINK_PERIOD=$(GRADE_PERIOD_NS)

# ECO 2's new tests on release 1.2's RTL, where each must fail
.PHONY: grade-before
grade-before: grade-rtl
	$(call tests_before,$(GRADE)/before,$(ECO_PATCH) $(GRADE_PATCH),$(GRADE_SOURCE),+period_ns=$(GRADE_PERIOD_NS))

# the pointer flip-flops at an asynchronous reset, on the grade's RTL
grade-pointer-bench: grade-rtl
	$(call pointer_bench,$(GRADE_RTL),$(GRADE)/pointer_bench,$(GRADE_SOURCE),+period_ns=$(GRADE_PERIOD_NS))

# The regression on the grade's RTL at its period, judged at the grade's
# counts (no plusarg that changes what the bench judges)
grade-regression: grade-rtl
	@$(MAKE) --no-print-directory regression REGRESSION=$(GRADE)/regression REGRESSION_RTL="$(GRADE_RTL)" \
	    REGRESSION_DESIGN=$(GRADE)/design.json REGRESSION_BENCH=$(GRADE_SOURCE) REGRESSION_PERIODS=$(GRADE_PERIOD_NS) REGRESSION_ARGS= \
	    REGRESSION_LINK_SEEDS=1-30 REGRESSION_NAME=regression_1_2_2 REGRESSION_TITLE="Regression of release 1.2.2 (speed grade $(GRADE_LEVEL))"

# the project's own reports on the grade's layout, its bench at the grade's
# period
grade-reports:
	$(MAKE) reports REPORTS=$(GRADE)/reports SIGNED=$(BUILD)/signoff/$(GRADE_LEVEL) FINAL_DEF=$(GRADE_PNR)/7_eco.def \
	    FLOORPLAN_DEF=$(GRADE_PNR)/2_1_floorplan.def CHAIN_LIST=$(GRADE_PNR)/scan_chains.txt RTL="$(GRADE_RTL)" \
	    SDC=$(GRADE_SDC) BENCH_PERIOD_NS=$(GRADE_PERIOD_NS) BENCH_ROOT=$(GRADE_SOURCE)

# the settling time of every synchronizer on a signed-off layout
SETTLE_SIGNED ?= $(BUILD)/signoff/$(GRADE_LEVEL)
SETTLE_SDC ?= $(GRADE_SDC)
.PHONY: sync-settle
sync-settle: views
	@test -f $(SETTLE_SIGNED)/layout/final.v -a -f $(SETTLE_SIGNED)/parasitics/SS.spef \
	    || { echo "sync-settle: no signed-off layout in $(SETTLE_SIGNED)"; exit 1; }
	@mkdir -p $(SETTLE_SIGNED)/settle
	@env NETLIST=$(SETTLE_SIGNED)/layout/final.v SPEF=$(SETTLE_SIGNED)/parasitics/SS.spef SDC_FILE=$(SETTLE_SDC) \
	    MEMORY_VIEWS=$(VIEWS) SETTLE=$(SETTLE_SIGNED)/settle/settle.rpt $(PLACE_AND_ROUTE) flow/sync_settle.tcl \
	    > $(SETTLE_SIGNED)/settle/settle.log 2>&1 || { tail -20 $(SETTLE_SIGNED)/settle/settle.log; exit 1; }
	@grep "^sync_settle:" $(SETTLE_SIGNED)/settle/settle.log
	@sed -n '/^# least/,$$p' $(SETTLE_SIGNED)/settle/settle.rpt

# core cycles from xb_port_ready rising to pm_l1_ack rising after a core
# reset in L1, from the flip-flops on the way back and the crossing delays of
# both releases' signed-off layouts at each corner (runs/l1_return.rst)
L1_RETURN := $(BUILD)/l1_return
L1_RETURN_RUN ?= run 16
L1_RETURN_CORNERS := slow typical fast
l1_return_tag = $(if $(filter slow,$(1)),SS,$(if $(filter typical,$(1)),TT,FF))

define l1_return_windows
$(L1_RETURN)/$(1)_$(2).txt: flow/l1_return.tcl flow/handoff_read.tcl flow/settings.tcl FORCE | views
	@test -f $(BUILD)/signoff/$(1)/layout/final.v -a -f $(BUILD)/signoff/$(1)/parasitics/$(call l1_return_tag,$(2)).spef \
	    || { echo "l1-return: no signed-off layout of $(1) in $(BUILD)/signoff/$(1)"; exit 1; }
	@mkdir -p $(L1_RETURN)
	@env PLATFORM_DIR=$(PLATFORM_DIR) NETLIST=$(BUILD)/signoff/$(1)/layout/final.v CORNER=$(2) \
	    SPEF=$(BUILD)/signoff/$(1)/parasitics/$(call l1_return_tag,$(2)).spef MEMORY_VIEWS=$(VIEWS) WINDOWS=$$@.new \
	    $(PLACE_AND_ROUTE) flow/l1_return.tcl > $(L1_RETURN)/$(1)_$(2).log 2>&1 \
	    || { tail -20 $(L1_RETURN)/$(1)_$(2).log; rm -f $$@.new; exit 1; }
	@grep "^l1_return:" $(L1_RETURN)/$(1)_$(2).log
	@mv $$@.new $$@
endef
$(foreach level,$(ECO2_LEVEL) $(GRADE_LEVEL),$(foreach corner,$(L1_RETURN_CORNERS),$(eval $(call l1_return_windows,$(level),$(corner)))))

.PHONY: l1-return
l1-return: $(foreach level,$(ECO2_LEVEL) $(GRADE_LEVEL),$(foreach corner,$(L1_RETURN_CORNERS),$(L1_RETURN)/$(level)_$(corner).txt)) scripts/l1_return.py
	@$(PYTHON) scripts/l1_return.py --run "$(L1_RETURN_RUN)" --out runs/l1_return.rst --windows $(L1_RETURN) \
	    --level $(ECO2_LEVEL):943.3 --level $(GRADE_LEVEL):833.3

# hand-off views of the grade's routed block, their check against the
# layout, and the check that the abstract's size and pins equal release
# 1.0's
GRADE_HANDOFF := $(GRADE)/handoff
GRADE_FINAL_DB := $(GRADE_PNR)/7_eco.odb
GRADE_HANDOFF_VARS = HANDOFF=$(GRADE_HANDOFF) FINAL_DB=$(GRADE_FINAL_DB) FINAL_GDS=$(GRADE_PNR)/7_eco.gds \
    HANDOFF_CONSTRAINTS=constraints/$(GRADE_LEVEL)
.PHONY: grade-handoff grade-handoff-check grade-lef-pins
grade-handoff:
	@$(MAKE) --no-print-directory handoff $(GRADE_HANDOFF_VARS)
grade-handoff-check:
	@$(MAKE) --no-print-directory handoff-check $(GRADE_HANDOFF_VARS)
grade-lef-pins:
	@$(MAKE) --no-print-directory lef-pins $(GRADE_HANDOFF_VARS)

# pictures of the grade's routed layout and of its global routes' congestion
.PHONY: grade-image
grade-image: doc/images/grade_layout.png doc/images/grade_congestion.png
doc/images/grade_layout.png: $(GRADE_PNR)/7_eco.def flow/image.tcl
	@mkdir -p $(@D) $(GRADE)/image
	@env QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(GRADE_PNR)/7_eco.def IMAGE_FILE=$(GRADE)/image/layout.png \
	    $(OPENROAD) -exit -no_splash flow/image.tcl > $(GRADE)/image/layout.log 2>&1 || { tail -20 $(GRADE)/image/layout.log; exit 1; }
	@convert $(GRADE)/image/layout.png -resize 720x PNG8:$@
doc/images/grade_congestion.png: $(GRADE_PNR)/5_1_grt.odb flow/congestion.tcl
	@mkdir -p $(@D) $(GRADE)/image
	@env QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(GRADE_PNR)/5_1_grt.def IMAGE_FILE=$(GRADE)/image/congestion.png \
	    IMAGE_REPORT=$(GRADE)/image/congestion.rpt \
	    $(OPENROAD) -exit -no_splash flow/congestion.tcl > $(GRADE)/image/congestion.log 2>&1 || { tail -20 $(GRADE)/image/congestion.log; exit 1; }
	@convert $(GRADE)/image/congestion.png -resize 720x PNG8:$@
