# Longitude-LL port

include tools/tools.mk

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
OPENROAD ?= openroad
STA ?= sta
export PLATFORM_DIR

BUILD ?= build
SYNTH := $(BUILD)/synth
PNR := $(BUILD)/pnr
PNR_LOGS := $(PNR)/logs
PNR_REPORTS := $(PNR)/reports
EQUIV := $(BUILD)/equiv

RTL ?= rtl/ll_pkg.sv $(filter-out rtl/ll_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC := constraints/func.sdc
MACROS := fakeram_256x128 fakeram_256x64 fakeregfile_128x64

# A level other than release 1.0 gives its own layout settings, read after
# the common ones, and the DEF whose pins its floorplan keeps.
LEVEL_SETTINGS ?=
PIN_DEF ?=
LAYOUT_COMMON := flow/settings.tcl flow/load.tcl flow/report.tcl $(LAYOUT_HOOKS) $(SDC) $(LEVEL_SETTINGS)

empty :=
space := $(empty) $(empty)
comma := ,

.PHONY: all synth floorplan pdn scan chains place cts route finish timing-eco equiv image congestion check-sdc check-floorplan check-floorplan-bad check-grid-bad clean FORCE
all: finish

# Write a fingerprint of a stage's inputs and tools. The file is rewritten
# only when its content changes, so a fresh checkout rebuilds nothing. Each
# run writes its own scratch copy, so that two runs side by side never race.
define fingerprint
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo "$(TOOL_VERSIONS) $(2)"; } | sha256sum > $@.$$$$.new; \
	if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi
endef

# Run one layout stage script, with its log. A stage that fails leaves no
# database behind, so that the next run does it again.
define layout
	@mkdir -p $(PNR) $(PNR_LOGS) $(PNR_REPORTS)
	@echo "== $(1)"
	@env RESULTS_DIR=$(PNR) REPORTS_DIR=$(PNR_REPORTS) SDC_FILE=$(SDC) $(2) \
	    $(if $(LEVEL_SETTINGS),LEVEL_SETTINGS=$(LEVEL_SETTINGS)) $(if $(PIN_DEF),PIN_DEF=$(PIN_DEF)) \
	    $(PLACE_AND_ROUTE) flow/$(1).tcl > $(PNR_LOGS)/$(1).log 2>&1 \
	    || { rm -f $@; tail -30 $(PNR_LOGS)/$(1).log; exit 1; }
endef

# synthesis
synth: $(SYNTH)/ll_port.v
$(SYNTH)/inputs.sha: FORCE
	$(call fingerprint,$(RTL) $(SDC) tools/synth.tcl tools/tools.mk,$(RTL))
$(SYNTH)/ll_port.v: $(SYNTH)/inputs.sha
	@mkdir -p $(SYNTH)
	@echo "== synthesis"
	@rm -rf $(SYNTH)/stages
	@env SYNTH_DIR=$(SYNTH) RTL_FILES="$(RTL)" SDC_FILE=$(SDC) MACROS="$(MACROS)" \
	    $(SYNTHESIZE) > $(SYNTH)/synth.log 2>&1 || { rm -f $@; tail -30 $(SYNTH)/synth.log; exit 1; }
	@awk '/ cells$$/ { print "Cells:", $$1, "area", $$2, "um2" }' $(SYNTH)/cells.txt

# floorplan, power grid and scan flip-flops
floorplan: $(PNR)/2_1_floorplan.odb
$(PNR)/2_1_floorplan.sha: $(SYNTH)/inputs.sha FORCE
	$(call fingerprint,$< $(LAYOUT_COMMON) flow/floorplan.tcl $(PIN_DEF))
$(PNR)/2_1_floorplan.odb: $(PNR)/2_1_floorplan.sha $(SYNTH)/ll_port.v
	$(call layout,floorplan,NETLIST=$(SYNTH)/ll_port.v)

pdn: $(PNR)/2_2_pdn.odb
$(PNR)/2_2_pdn.sha: $(PNR)/2_1_floorplan.sha FORCE
	$(call fingerprint,$< $(LAYOUT_COMMON) flow/pdn.tcl flow/check_grid.tcl)
$(PNR)/2_2_pdn.odb: $(PNR)/2_2_pdn.sha $(PNR)/2_1_floorplan.odb
	$(call layout,pdn,INPUT_DB=$(PNR)/2_1_floorplan.odb)

scan: $(PNR)/2_3_scan.odb
$(PNR)/2_3_scan.sha: $(PNR)/2_2_pdn.sha FORCE
	$(call fingerprint,$< $(LAYOUT_COMMON) flow/scan_insert.tcl)
$(PNR)/2_3_scan.odb: $(PNR)/2_3_scan.sha $(PNR)/2_2_pdn.odb
	$(call layout,scan_insert,INPUT_DB=$(PNR)/2_2_pdn.odb)

# placement, with the scan chains stitched after the first pass
chains: $(PNR)/3_1_scan_chains.odb
$(PNR)/3_1_scan_chains.sha: $(PNR)/2_3_scan.sha FORCE
	$(call fingerprint,$< $(LAYOUT_COMMON) flow/scan_chains.tcl)
$(PNR)/3_1_scan_chains.odb: $(PNR)/3_1_scan_chains.sha $(PNR)/2_3_scan.odb
	$(call layout,scan_chains,INPUT_DB=$(PNR)/2_3_scan.odb)
	@cat $(PNR_REPORTS)/scan_chains.rpt

place: $(PNR)/3_2_place.odb
$(PNR)/3_2_place.sha: $(PNR)/3_1_scan_chains.sha FORCE
	$(call fingerprint,$< $(LAYOUT_COMMON) flow/place.tcl)
$(PNR)/3_2_place.odb: $(PNR)/3_2_place.sha $(PNR)/3_1_scan_chains.odb
	$(call layout,place,INPUT_DB=$(PNR)/3_1_scan_chains.odb)
	@head -12 $(PNR_REPORTS)/3_2_place.rpt

# clock trees
cts: $(PNR)/4_cts.odb
$(PNR)/4_cts.sha: $(PNR)/3_2_place.sha FORCE
	$(call fingerprint,$< $(LAYOUT_COMMON) flow/cts.tcl)
$(PNR)/4_cts.odb: $(PNR)/4_cts.sha $(PNR)/3_2_place.odb
	$(call layout,cts,INPUT_DB=$(PNR)/3_2_place.odb)
	@head -12 $(PNR_REPORTS)/4_cts.rpt

# routing
route: $(PNR)/5_2_route.odb
$(PNR)/5_2_route.sha: $(PNR)/4_cts.sha FORCE
	$(call fingerprint,$< $(LAYOUT_COMMON) flow/route.tcl)
$(PNR)/5_2_route.odb: $(PNR)/5_2_route.sha $(PNR)/4_cts.odb
	$(call layout,route,INPUT_DB=$(PNR)/4_cts.odb)
	@head -12 $(PNR_REPORTS)/5_2_route.rpt

# fill, final database and GDS
finish: $(PNR)/final.gds
$(PNR)/final.sha: $(PNR)/5_2_route.sha FORCE
	$(call fingerprint,$< $(LAYOUT_COMMON) flow/finish.tcl flow/merge_gds.py)
$(PNR)/final.def: $(PNR)/final.sha $(PNR)/5_2_route.odb
	$(call layout,finish,INPUT_DB=$(PNR)/5_2_route.odb)
	@head -12 $(PNR_REPORTS)/6_final.rpt
$(PNR)/final.gds: $(PNR)/final.def
	@echo "== GDS"
	@$(PYTHON) flow/merge_gds.py $(PNR)/final.def $@ > $(PNR_LOGS)/merge_gds.log 2>&1 \
	    || { tail -20 $(PNR_LOGS)/merge_gds.log; exit 1; }

# timing repair by ECO on the routed database
# ECO_EDITS names a script of edits, in place of a timing repair.
ECO_EDITS ?=
timing-eco: $(PNR)/7_eco.gds
$(PNR)/7_eco.sha: $(PNR)/final.sha FORCE
	$(call fingerprint,$< $(LAYOUT_COMMON) flow/eco.tcl $(ECO_EDITS) flow/merge_gds.py)
$(PNR)/7_eco.odb: $(PNR)/7_eco.sha $(PNR)/final.def
	$(call layout,eco,INPUT_DB=$(PNR)/6_final.odb $(if $(ECO_EDITS),ECO_EDITS=$(ECO_EDITS)))
	@head -12 $(PNR_REPORTS)/7_eco.rpt
$(PNR)/7_eco.gds: $(PNR)/7_eco.odb
	@echo "== GDS after the ECO"
	@$(PYTHON) flow/merge_gds.py $(PNR)/7_eco.def $@ > $(PNR_LOGS)/merge_gds_eco.log 2>&1 \
	    || { rm -f $@; tail -20 $(PNR_LOGS)/merge_gds_eco.log; exit 1; }

# Prove the placed netlist equal to the RTL, with scan held off. The
# checker wants real paths and its inputs one folder below its own.
equiv: $(PNR)/3_2_place.odb
	@rm -rf $(EQUIV) && mkdir -p $(EQUIV)/ref $(EQUIV)/net
	@echo "== equivalence"
	@$(REFERENCE) $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) -o $(EQUIV)/ref/ll_port.v $(RTL) > $(EQUIV)/reference.log 2>&1 \
	    || { tail -20 $(EQUIV)/reference.log; exit 1; }
	@perl -0pe 's/,\s*scan_out(?=\s*[,)])//; s/\boutput (\[15:0\] )?scan_out;/wire $$1scan_out;/' \
	    $(PNR)/3_2_place.v > $(EQUIV)/net/ll_port.v
	@cp -r $(SYNTH)/stages $(EQUIV)/stages
	@sed "s|LIBERTY|[$(subst $(space),$(comma)$(space),$(strip $(EQUIV_LIBS)))]|" tools/equiv.yaml > $(EQUIV)/job.yaml
	@cd -P $(EQUIV) && $(PROVE) job.yaml
EQUIV_LIBS = $(foreach flavour,LVT RVT SLVT,$(foreach family,SEQ_$(flavour)_SS_nldm_220123.lib INVBUF_$(flavour)_SS_nldm_220122.lib.gz \
    SIMPLE_$(flavour)_SS_nldm_211120.lib.gz AO_$(flavour)_SS_nldm_211120.lib.gz OA_$(flavour)_SS_nldm_211120.lib.gz,\
    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(family))) $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# placement picture
image: doc/images/placement.png
doc/images/placement.png: $(PNR)/3_2_place.odb
	@mkdir -p $(@D)
	@env QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(PNR)/3_2_place.def IMAGE_FILE=$@ \
	    $(OPENROAD) -exit -no_splash flow/image.tcl > $(PNR_LOGS)/image.log 2>&1 || { tail -20 $(PNR_LOGS)/image.log; exit 1; }

# congestion picture, from the open router's global routing of the
# placement that the flow routed
congestion: doc/images/congestion.png
doc/images/congestion.png: $(PNR)/5_1_grt.odb
	@mkdir -p $(@D)
	@env QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(PNR)/5_1_grt.def IMAGE_FILE=$@ IMAGE_REPORT=$(PNR_REPORTS)/congestion_image.rpt \
	    $(OPENROAD) -exit -no_splash flow/congestion.tcl > $(PNR_LOGS)/congestion.log 2>&1 || { tail -20 $(PNR_LOGS)/congestion.log; exit 1; }

# Read each mode's constraints on the synthesized netlist, with no warning.
check-sdc: $(SYNTH)/ll_port.v
	@for sdc in constraints/func.sdc constraints/shift.sdc; do \
	    env NETLIST=$(SYNTH)/ll_port.v SDC_FILE=$$sdc $$(test $$sdc = constraints/shift.sdc && echo GATES_HELD_OPEN=1) $(STA) -exit -no_splash scripts/check_sdc.tcl \
	        > $(SYNTH)/check_$$(basename $$sdc .sdc).log 2>&1 || { tail -20 $(SYNTH)/check_$$(basename $$sdc .sdc).log; exit 1; }; \
	    tail -1 $(SYNTH)/check_$$(basename $$sdc .sdc).log; \
	done

# Hold the placed design to the floorplan and scan targets, and show the
# check failing on a bad floorplan.
check-floorplan: $(PNR)/3_2_place.odb
	@$(PYTHON) scripts/check_floorplan.py --def $(PNR)/3_2_place.def --settings flow/settings.tcl \
	    --floorplan $(PNR)/2_1_floorplan.def --chains $(PNR)/scan_chains.txt
check-floorplan-bad:
	@$(PYTHON) scripts/check_floorplan.py --def tests/cases/floorplan_bad.def --settings flow/settings.tcl \
	    --chains tests/cases/floorplan_bad_chains.txt; test $$? -eq 1
	@echo "check-floorplan rejects tests/cases/floorplan_bad.def, as it must"

# Show the grid's width check failing on a stack cut to 0.336 um on M5,
# as a strap over the end of a rail cuts it.
check-grid-bad:
	@if env GRID_DEF=tests/cases/grid_cut_stack.def $(OPENROAD) -exit -no_splash scripts/check_grid.tcl \
	    > $(BUILD)/check_grid_bad.log 2>&1; then echo "check-grid-bad: the cut stack passed"; exit 1; fi
	@grep "check_grid: FAIL" $(BUILD)/check_grid_bad.log
	@echo "the grid's width check rejects tests/cases/grid_cut_stack.def, as it must"

clean:
	rm -rf $(SYNTH) $(PNR) $(EQUIV)

FORCE:

# bench, models, sign-off, CI and the own reports
include mk/project.mk
include mk/model.mk
include mk/reports.mk
include mk/handoff.mk
include mk/eco.mk
include mk/speed_grade.mk
include mk/eco2.mk
include mk/grade.mk
include mk/eco3.mk
# after the releases' files, since its rule names their design descriptions
include mk/regression.mk
