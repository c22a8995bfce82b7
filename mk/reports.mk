# project's own sign-off reports
REPORTS := $(BUILD)/reports
SIGNED := $(BUILD)/signoff/ll_port
FINAL_NETLIST ?= $(SIGNED)/layout/final.v
spef = $(firstword $(wildcard $(SIGNED)/parasitics/*$(1)*.spef) $(SIGNED)/parasitics/$(1).spef)
SPEF_SLOW ?= $(call spef,SS)
SPEF_FAST ?= $(call spef,FF)
SPEF_TYPICAL ?= $(call spef,TT)
FLOORPLAN_DEF ?= $(PNR)/2_1_floorplan.def
FINAL_DEF ?= $(PNR)/final.def
CHAIN_LIST ?= $(PNR)/scan_chains.txt
# BENCH_ROOT takes a level's patched copy of the bench
BENCH_ROOT ?= .
BENCH_FILES = $(addprefix $(BENCH_ROOT)/,tests/cases/ll_flit_vectors.sv tb/ll_ref_pkg.sv tb/ll_score_pkg.sv tb/ll_lanes_pkg.sv \
    tb/ll_partner_pkg.sv tb/ll_crossbar_pkg.sv tb/ll_port_tb.sv)
MODELS = $$(cat $(REPORTS)/cells/models.f) $(wildcard rtl/macros/*.sv)
STA_RUN = env PLATFORM_DIR=$(PLATFORM_DIR) $(OPENROAD) -exit -no_splash -threads 4

# Run one report with the tool's notes kept in its log only.
define report
	@mkdir -p $(REPORTS)
	@{ $(2); echo $$? > $(REPORTS)/$(1).status; } 2>&1 | tee $(REPORTS)/$(1).log | grep --line-buffered -v -E '^\[(WARNING|INFO) ' || true
	@status=$$(cat $(REPORTS)/$(1).status); [ "$$status" = 0 ] || echo "$(1): FAIL, exit $$status, log $(REPORTS)/$(1).log"; exit $$status
endef

.PHONY: reports reports-bad clock-report clock-report-slow clock-report-fast gray-report idle-power vt-share outline-report \
    xcheck xcheck-rtl xcheck-netlist scan-shift $(addsuffix -bad,clock-report gray-report idle-power vt-share outline-report xcheck scan-shift) \
    gray-doc idle-power-doc
reports: clock-report gray-report idle-power vt-share outline-report xcheck scan-shift
reports-bad: clock-report-bad gray-report-bad idle-power-bad vt-share-bad outline-report-bad xcheck-bad scan-shift-bad

# the kit's RVT cell models, renamed for each flavour, outside the checkout
$(REPORTS)/cells/models.f:
	@mkdir -p $(@D)
	@for flavour in L R SL; do for file in $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v; do \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $$file > $(@D)/$$(basename $$file .v)_$$flavour.v; done; done
	@ls $(CURDIR)/$(@D)/*.v > $@

clock-report: clock-report-slow clock-report-fast
clock-report-slow:
	$(call report,clock_slow,NETLIST=$(FINAL_NETLIST) SPEF=$(SPEF_SLOW) SDC=$(SDC) CORNER=slow $(STA_RUN) scripts/clock_report.tcl)
clock-report-fast:
	$(call report,clock_fast,NETLIST=$(FINAL_NETLIST) SPEF=$(SPEF_FAST) SDC=$(SDC) CORNER=fast $(STA_RUN) scripts/clock_report.tcl)
gray-report:
	$(call report,gray,NETLIST=$(FINAL_NETLIST) SPEF=$(SPEF_SLOW) SDC=$(SDC) $(STA_RUN) scripts/gray_report.tcl)
idle-power: $(REPORTS)/cells/models.f
	$(call report,idle_power,env PLATFORM_DIR=$(PLATFORM_DIR) OPENROAD=$(OPENROAD) $(PYTHON) scripts/idle_power.py --netlist $(FINAL_NETLIST) \
	    --spef $(SPEF_TYPICAL) --sdc $(SDC) --models $(MODELS) --bench-files $(BENCH_FILES) --work $(REPORTS)/idle_power \
	    $(if $(BENCH_PERIOD_NS),--period-ns $(BENCH_PERIOD_NS)))
vt-share:
	$(call report,vt_share,$(PYTHON) scripts/vt_share.py $(FINAL_NETLIST))
outline-report:
	$(call report,outline,$(PYTHON) scripts/outline_report.py --platform $(PLATFORM_DIR) --floorplan $(FLOORPLAN_DEF) --final $(FINAL_DEF))
xcheck: xcheck-rtl xcheck-netlist
xcheck-rtl:
	$(call report,xcheck_rtl,$(PYTHON) scripts/xcheck.py --label rtl --work $(REPORTS)/xcheck_rtl $(RTL) $(wildcard rtl/macros/*.sv tests/models/*.sv))
xcheck-netlist: $(REPORTS)/cells/models.f
	$(call report,xcheck_netlist,$(PYTHON) scripts/xcheck.py --label netlist --work $(REPORTS)/xcheck_netlist $(FINAL_NETLIST) $(MODELS))
scan-shift: $(REPORTS)/cells/models.f
	$(call report,scan_shift,$(PYTHON) scripts/scan_shift.py --netlist $(FINAL_NETLIST) --chains $(CHAIN_LIST) --models $(MODELS) --work $(REPORTS)/scan_shift)

# Write the Gray-bus and idle-power pages of the hand-off from the reports
# of a run, named by the build folder and the checkout's commit.
RUN ?= $(notdir $(abspath $(BUILD)))
COMMIT ?= $(shell git rev-parse --short HEAD)
gray-doc:
	@$(PYTHON) scripts/gray_doc.py --log $(REPORTS)/gray.log --run $(RUN) --commit $(COMMIT) --out doc/gray_bus.rst
idle-power-doc:
	@$(PYTHON) scripts/idle_power_doc.py --breakdown $(REPORTS)/idle_power/breakdown.json --run $(RUN) --commit $(COMMIT) \
	    --out doc/idle_power.rst

# Show each report failing on a bad input of its own.
define rejects
	@mkdir -p $(REPORTS)
	@! { $(2); } > $(REPORTS)/$(1).log 2>&1
	@grep -E '^[a-z_]+: FAIL' $(REPORTS)/$(1).log
	@echo "$(1): the bad input fails, as it must"
endef

clock-report-bad:
	$(call rejects,clock_bad,NETLIST=tests/cases/clock_skewed.v SPEF=tests/cases/clock_skewed.spef SDC=tests/cases/clock_skewed.sdc \
	    CORNER=slow $(STA_RUN) scripts/clock_report.tcl)
gray-report-bad:
	$(call rejects,gray_bad,NETLIST=tests/cases/gray_skewed.v SPEF=tests/cases/gray_skewed.spef SDC=tests/cases/gray_skewed.sdc \
	    $(STA_RUN) scripts/gray_report.tcl)
idle-power-bad:
	$(call rejects,idle_power_bad,env PLATFORM_DIR=$(PLATFORM_DIR) OPENROAD=$(OPENROAD) $(PYTHON) scripts/idle_power.py \
	    --netlist tests/cases/clock_skewed.v --spef tests/cases/clock_skewed.spef --sdc tests/cases/clock_skewed.sdc \
	    --l1-vcd tests/cases/idle_power_busy_l1.vcd --workload-vcd tests/cases/idle_power_busy_workload.vcd --work $(REPORTS)/idle_power_bad)
vt-share-bad:
	$(call rejects,vt_share_bad,$(PYTHON) scripts/vt_share.py tests/cases/vt_share_slvt.v)
outline-report-bad:
	$(call rejects,outline_bad,$(PYTHON) scripts/outline_report.py --platform $(PLATFORM_DIR) --floorplan tests/cases/outline_tall.def)
xcheck-bad:
	$(call rejects,xcheck_bad,$(PYTHON) scripts/xcheck.py --label stand-in --work $(REPORTS)/xcheck_bad tests/cases/xcheck_unreset.sv)
scan-shift-bad: $(REPORTS)/cells/models.f
	@$(PYTHON) scripts/scan_shift.py --netlist $(FINAL_NETLIST) --chains $(CHAIN_LIST) --models $(MODELS) \
	    --work $(REPORTS)/scan_broken --break-copy $(REPORTS)/scan_broken/ll_port.v
	$(call rejects,scan_shift_bad,$(PYTHON) scripts/scan_shift.py --netlist $(REPORTS)/scan_broken/ll_port.v --chains $(CHAIN_LIST) \
	    --models $(MODELS) --work $(REPORTS)/scan_broken)
