# ECO 3: L1 entry with flits held for replay (releases 1.1.2 and 1.2.2).
# The patch is applied after ECO 2's by both levels (mk/eco2.mk,
# mk/grade.mk); these targets show that its tests fail on the RTL of
# releases 1.1.1 and 1.2.1 and pass on the mended RTL.

ECO3 := $(BUILD)/eco3_tests
ECO3_BEFORE_TESTS := l1_partner_idle
ECO3_LINK_SEEDS_ECO2 := 5
ECO3_LINK_SEEDS_GRADE := 3 5 15 19 20 29

# Run the new port test on one RTL: level_sources folder, patches, bench
# root, plusargs, and the verdict it must give (PASS or FAIL)
define eco3_port_test
	$(call level_sources,$(1)/src,$(2))
	@rm -rf $(1)/src/tb && cp -r $(3)/tb $(1)/src/tb
	@rtl="$(1)/src/rtl/ll_pkg.sv $$(ls $(1)/src/rtl/*.sv | grep -v '/ll_pkg.sv$$')"; \
	printf '%s\n' $(wildcard rtl/macros/*.sv) tests/models/*.sv $$rtl $(addprefix $(1)/src/,$(BEFORE_BENCH)) > $(1)/port.f
	@for test in $(ECO3_BEFORE_TESTS); do \
	    echo "== $$test on $(1)"; \
	    sh tools/simulate.sh $(1)/port.f ll_port_tb 1 --timescale 1ns/1ps +test=$$test $(4) > $(1)/$$test.log 2>&1; \
	    grep -m 1 -E '^BENCH' $(1)/$$test.log || { echo "eco3: $$test did not run, log $(1)/$$test.log"; exit 1; }; \
	    grep -q '^BENCH $(5)' $(1)/$$test.log || { echo "eco3: $$test does not give BENCH $(5) on $(1)"; exit 1; }; \
	done
endef

# Run the linked ports at seeds on one RTL: folder, patches, period, seeds,
# and the verdict each must give
define eco3_link_seeds
	$(call level_sources,$(1)/src,$(2))
	@rtl="$(1)/src/rtl/ll_pkg.sv $$(ls $(1)/src/rtl/*.sv | grep -v '/ll_pkg.sv$$' | tr '\n' ' ')"; \
	for seed in $(4); do \
	    if $(MAKE) --no-print-directory link-bench RTL="$$rtl" LINK_ROOT=$(1)/src LINK_BENCH=$(1)/link_$$seed \
	        LINK_SEED=$$seed LINK_PERIOD=$(3) > $(1)/link_$$seed.out 2>&1; then verdict=PASS; else verdict=FAIL; fi; \
	    grep -q '^BENCH' $(1)/link_$$seed/run.log || { echo "eco3: linked ports seed $$seed did not run, log $(1)/link_$$seed/run.log"; exit 1; }; \
	    echo "linked ports, seed $$seed at $(3) ns: $$verdict"; \
	    test $$verdict = $(5) || { echo "eco3: linked ports seed $$seed should give $(5) on $(1)"; exit 1; }; \
	done
endef

.PHONY: eco3-before eco3-after
# The new test and the linked seeds fail on releases 1.1.1 and 1.2.1
eco3-before: eco2-rtl grade-rtl
	$(call eco3_port_test,$(ECO3)/before_1_1_1,$(ECO_PATCH) $(ECO2_PATCH),$(ECO2_SOURCE),,FAIL)
	$(call eco3_port_test,$(ECO3)/before_1_2_1,$(ECO_PATCH) $(ECO2_PATCH) $(GRADE_PATCH),$(GRADE_SOURCE),+period_ns=$(GRADE_PERIOD_NS),FAIL)
	$(call eco3_link_seeds,$(ECO3)/before_1_1_1,$(ECO_PATCH) $(ECO2_PATCH),0.9433,$(ECO3_LINK_SEEDS_ECO2),FAIL)
	$(call eco3_link_seeds,$(ECO3)/before_1_2_1,$(ECO_PATCH) $(ECO2_PATCH) $(GRADE_PATCH),$(GRADE_PERIOD_NS),$(ECO3_LINK_SEEDS_GRADE),FAIL)
	@echo "eco3-before: the new test and the linked seeds fail on releases 1.1.1 and 1.2.1, as they must"

# The same pass on releases 1.1.2 and 1.2.2
eco3-after: eco2-rtl grade-rtl
	$(call eco3_port_test,$(ECO3)/after_1_1_2,$(ECO_PATCH) $(ECO2_PATCH) $(ECO3_PATCH),$(ECO2_SOURCE),,PASS)
	$(call eco3_port_test,$(ECO3)/after_1_2_2,$(ECO_PATCH) $(ECO2_PATCH) $(ECO3_PATCH) $(GRADE_PATCH),$(GRADE_SOURCE),+period_ns=$(GRADE_PERIOD_NS),PASS)
	$(call eco3_link_seeds,$(ECO3)/after_1_1_2,$(ECO_PATCH) $(ECO2_PATCH) $(ECO3_PATCH),0.9433,$(ECO3_LINK_SEEDS_ECO2),PASS)
	$(call eco3_link_seeds,$(ECO3)/after_1_2_2,$(ECO_PATCH) $(ECO2_PATCH) $(ECO3_PATCH) $(GRADE_PATCH),$(GRADE_PERIOD_NS),$(ECO3_LINK_SEEDS_GRADE),PASS)
	@echo "eco3-after: the new test and the linked seeds pass on releases 1.1.2 and 1.2.2"
