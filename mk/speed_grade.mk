# Measurements of release 1.1 at the speed grade's core period

GRADE_PERIOD := 833.3
GRADE_SDC_ARGS := --period $(GRADE_PERIOD) --setup-uncertainty 25.0 --input-delay 451.0 --output-delay 416.0
GRADE_TRIAL := $(BUILD)/grade_trial
GRADE_PATHS := $(BUILD)/grade_paths

.PHONY: grade-trial grade-paths grade-record

# One synthesis and placement of release 1.1's RTL at the grade's period, on
# the present floorplan, in a build folder of its own
grade-trial:
	@$(MAKE) --no-print-directory BUILD=$(GRADE_TRIAL) eco-rtl
	@$(PYTHON) scripts/grade_sdc.py --sdc $(SDC) --out $(GRADE_TRIAL)/func.sdc $(GRADE_SDC_ARGS)
	@$(MAKE) --no-print-directory BUILD=$(GRADE_TRIAL) SDC=$(GRADE_TRIAL)/func.sdc \
	    RTL="$(patsubst $(BUILD)/%,$(GRADE_TRIAL)/%,$(ECO_RTL))" place

# The worst setup paths of release 1.1's signed-off layout, at its own
# period and at the grade's, on sign-off's netlist and slow extraction
GRADE_SIGNED ?= $(BUILD)/signoff/ll_port_eco1
grade-paths: $(GRADE_PATHS)/paths_0_9433.rpt $(GRADE_PATHS)/paths_0_8333.rpt
$(GRADE_PATHS)/func_0_9433.sdc: $(SDC)
	@mkdir -p $(@D)
	@cp $(SDC) $@
$(GRADE_PATHS)/func_0_8333.sdc: $(SDC) scripts/grade_sdc.py
	@mkdir -p $(@D)
	@$(PYTHON) scripts/grade_sdc.py --sdc $(SDC) --out $@ $(GRADE_SDC_ARGS)
$(GRADE_PATHS)/paths_%.rpt: $(GRADE_PATHS)/func_%.sdc flow/grade_paths.tcl flow/settings.tcl $(foreach macro,$(MACROS),$(VIEWS)/$(macro).lib)
	@test -f $(GRADE_SIGNED)/layout/final.v -a -f $(GRADE_SIGNED)/parasitics/SS.spef \
	    || { echo "grade-paths: no signed-off layout in $(GRADE_SIGNED), run make signoff first"; exit 1; }
	@echo "== worst paths at $* ns"
	@env NETLIST=$(GRADE_SIGNED)/layout/final.v SPEF=$(GRADE_SIGNED)/parasitics/SS.spef SDC_FILE=$< \
	    MEMORY_VIEWS=$(BUILD)/views PATHS=$@.new $(PLACE_AND_ROUTE) flow/grade_paths.tcl > $(GRADE_PATHS)/paths_$*.log 2>&1 \
	    || { tail -20 $(GRADE_PATHS)/paths_$*.log; exit 1; }
	@mv $@.new $@
	@grep -E "^(wns|tns)" $(GRADE_PATHS)/paths_$*.log

# the record of both, with the trial's placement and floorplan
grade-record: grade-paths grade-trial
	@$(PYTHON) scripts/grade_paths.py --report 0.9433=$(GRADE_PATHS)/paths_0_9433.rpt \
	    --report 0.8333=$(GRADE_PATHS)/paths_0_8333.rpt --trial $(GRADE_TRIAL)/pnr/reports/3_2_place.rpt \
	    --trial-floorplan $(GRADE_TRIAL)/pnr/logs/floorplan.log --reference-floorplan $(PNR)/logs/floorplan.log \
	    --out runs/speed_grade_paths.rst
