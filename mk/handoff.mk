# hand-off views for chip integration

HANDOFF ?= $(BUILD)/handoff
HANDOFF_LOGS := $(HANDOFF)/logs
HANDOFF_MODES := func shift
HANDOFF_CORNERS := slow typical fast
FINAL_DB ?= $(BUILD)/eco2/pnr/7_eco.odb
FINAL_GDS ?= $(BUILD)/eco2/pnr/7_eco.gds
HANDOFF_MEMORIES := $(HANDOFF)/memories
HANDOFF_CHECK := $(HANDOFF)/check
HANDOFF_CONSTRAINTS ?= constraints

HANDOFF_MODELS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/ll_port_$(mode)_$(corner).lib))
HANDOFF_SPEF := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/ll_port_$(corner).spef)
HANDOFF_SDC := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/ll_port_$(mode)_$(corner).sdc))
HANDOFF_ARRIVALS := $(HANDOFF)/arrivals
HANDOFF_FILES := $(HANDOFF)/ll_port.gds $(HANDOFF)/ll_port.lef $(HANDOFF)/ll_port.def $(HANDOFF)/ll_port.v $(HANDOFF)/ll_port_physical.v \
    $(HANDOFF_SPEF) $(HANDOFF_MODELS) $(HANDOFF_SDC)

.PHONY: handoff handoff-check handoff-check-bad handoff-sdc-bad
handoff: $(HANDOFF_FILES)
	@echo "hand-off views in $(HANDOFF)"

# The hand-off starts from the finished database of release 1.1.2 and never
# rebuilds it, so that views can be written for an older run's folder. No
# rule here may name a file of the layout flow that has a rule of its own,
# or make would run the flow again. Run make eco2 first. Release 1.0's views
# come with FINAL_DB=$(PNR)/6_final.odb FINAL_GDS=$(PNR)/final.gds.
$(FINAL_DB):
	@echo "handoff: no $@, run make eco2 first"; exit 1

# GDS, merged with the cells and the memories by the flow
$(HANDOFF)/ll_port.gds: $(FINAL_DB)
	@mkdir -p $(@D)
	@test -f $(FINAL_GDS) || { echo "handoff: no $(FINAL_GDS), run make eco2 first"; exit 1; }
	@cp $(FINAL_GDS) $@

# abstract, DEF, netlists and extracted wires, in one session
$(HANDOFF)/ll_port.lef $(HANDOFF)/ll_port.def $(HANDOFF)/ll_port.v $(HANDOFF)/ll_port_physical.v $(HANDOFF_SPEF) &: \
        $(FINAL_DB) flow/handoff_abstract.tcl flow/settings.tcl
	@mkdir -p $(HANDOFF_LOGS)
	@echo "== handoff abstract, netlists and parasitics"
	@env FINAL_DB=$(FINAL_DB) HANDOFF_DIR=$(HANDOFF) CORNERS="$(HANDOFF_CORNERS)" \
	    $(PLACE_AND_ROUTE) flow/handoff_abstract.tcl > $(HANDOFF_LOGS)/abstract.log 2>&1 \
	    || { rm -f $(HANDOFF)/ll_port.lef; tail -30 $(HANDOFF_LOGS)/abstract.log; exit 1; }

# memory views without the kit's placeholder power figures
$(HANDOFF_MEMORIES)/%.lib: scripts/macro_views.py
	@$(PYTHON) scripts/macro_views.py --lib $(PLATFORM_DIR)/lib/NLDM/$*.lib --out $@

# The port budgets count from the core clock's arrival at its registers,
# which differs by corner, so every mode has constraints for each corner.
# Measure the arrivals in a session for each mode and corner, as sign-off
# reads the mode's constraints, and write them into plain constraints. In
# shift mode the arrivals at the clock gates' outputs become the source
# latencies of the gated clocks.
define handoff_constraints
$(HANDOFF_ARRIVALS)/$(1)_$(2).txt: $(HANDOFF)/ll_port.v $(HANDOFF)/ll_port_$(2).spef $(HANDOFF_CONSTRAINTS)/$(1).sdc \
        flow/handoff_arrivals.tcl flow/handoff_read.tcl flow/settings.tcl $(foreach macro,$(MACROS),$(HANDOFF_MEMORIES)/$(macro).lib)
	@mkdir -p $$(@D) $(HANDOFF_LOGS)
	@echo "== handoff clock arrivals $(1) $(2)"
	@env PLATFORM_DIR=$(PLATFORM_DIR) NETLIST=$(HANDOFF)/ll_port.v CORNER=$(2) SPEF=$(HANDOFF)/ll_port_$(2).spef \
	    MEMORY_VIEWS=$(HANDOFF_MEMORIES) MODE_SDC=$(HANDOFF_CONSTRAINTS)/$(1).sdc ARRIVALS=$$@.part \
	    $(OPENROAD) -exit -no_splash flow/handoff_arrivals.tcl > $(HANDOFF_LOGS)/arrivals_$(1)_$(2).log 2>&1 \
	    || { tail -30 $(HANDOFF_LOGS)/arrivals_$(1)_$(2).log; exit 1; }
	@mv $$@.part $$@

$(HANDOFF)/ll_port_$(1)_$(2).sdc: $(HANDOFF_ARRIVALS)/$(1)_$(2).txt $(HANDOFF_CONSTRAINTS)/$(1).sdc scripts/handoff_sdc.py
	@$(PYTHON) scripts/handoff_sdc.py --mode-sdc $(HANDOFF_CONSTRAINTS)/$(1).sdc --mode $(1) --corner $(2) \
	    --arrivals $(HANDOFF_ARRIVALS)/$(1)_$(2).txt --run $(BUILD) --out $$@
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_constraints,$(mode),$(corner)))))

# Write each timing model in a session of its own, with one corner
# loaded, so that no model takes another corner's clock-to-output. The
# layout tool writes them: sign-off's timer wrote hold arcs up to 98 ps
# off flat timing (eg_gnt), which the layout tool's timer does not. The
# layout tool times each input of a gate on its own there, as sign-off's
# timer does (a hook).
define handoff_model
$(HANDOFF)/ll_port_$(1)_$(2).lib: $(HANDOFF)/ll_port.v $(HANDOFF)/ll_port_$(2).spef $(HANDOFF)/ll_port_$(1)_$(2).sdc \
        constraints/integration/model.sdc flow/handoff_model.tcl flow/handoff_read.tcl flow/settings.tcl $(LAYOUT_HOOKS) \
        $(foreach macro,$(MACROS),$(HANDOFF_MEMORIES)/$(macro).lib)
	@mkdir -p $(HANDOFF_LOGS)
	@echo "== handoff model $(1) $(2)"
	@env PLATFORM_DIR=$(PLATFORM_DIR) NETLIST=$(HANDOFF)/ll_port.v CORNER=$(2) SPEF=$(HANDOFF)/ll_port_$(2).spef \
	    HANDOFF_SDC=$(HANDOFF)/ll_port_$(1)_$(2).sdc MEMORY_VIEWS=$(HANDOFF_MEMORIES) MODEL=$$@ \
	    $(PLACE_AND_ROUTE) flow/handoff_model.tcl > $(HANDOFF_LOGS)/model_$(1)_$(2).log 2>&1 \
	    || { rm -f $$@; tail -30 $(HANDOFF_LOGS)/model_$(1)_$(2).log; exit 1; }
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_model,$(mode),$(corner)))))

# Check the abstract's pins against the layout, and every port's slack
# through each model against flat timing of the routed block.
handoff_liberty = $(foreach flavour,LVT RVT SLVT,$(foreach family,SEQ_$(flavour)_$(1)_nldm_220123.lib \
    INVBUF_$(flavour)_$(1)_nldm_220122.lib.gz SIMPLE_$(flavour)_$(1)_nldm_211120.lib.gz AO_$(flavour)_$(1)_nldm_211120.lib.gz \
    OA_$(flavour)_$(1)_nldm_211120.lib.gz,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(family))) \
    $(foreach macro,$(MACROS),$(HANDOFF_MEMORIES)/$(macro).lib)
handoff_lef = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach flavour,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
    $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
handoff_tag = $(if $(filter slow,$(1)),SS,$(if $(filter fast,$(1)),FF,TT))

# Each view's check records its verdict, so that one failing view does not
# hide the others. The last line gives the verdict of all views.
HANDOFF_CHECKS := $(HANDOFF_CHECK)/pins.result $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CHECK)/$(mode)_$(corner).result))
handoff-check: $(HANDOFF_CHECKS)
	@$(PYTHON) scripts/check_views.py summary $(HANDOFF_CHECKS)

$(HANDOFF_CHECK)/pins.result: $(HANDOFF)/ll_port.lef $(HANDOFF)/ll_port.def scripts/check_views.py
	@mkdir -p $(@D)
	@rm -f $@.part
	@$(PYTHON) scripts/check_views.py pins --lef $(HANDOFF)/ll_port.lef --def $(HANDOFF)/ll_port.def --result $@.part \
	    > $(@:.result=.log) 2>&1; cat $(@:.result=.log)
	@mv $@.part $@

define handoff_check
$(HANDOFF_CHECK)/$(1)_$(2).result: $(HANDOFF)/ll_port_$(1)_$(2).lib $(HANDOFF)/ll_port.v $(HANDOFF)/ll_port_$(2).spef \
        $(HANDOFF)/ll_port_$(1)_$(2).sdc $(HANDOFF)/ll_port.lef constraints/integration/model.sdc \
        scripts/check_views.py scripts/check_views.tcl
	@mkdir -p $$(@D)
	@rm -f $$@.part
	@env OPENROAD=$(OPENROAD) $(PYTHON) scripts/check_views.py timing --model $(HANDOFF)/ll_port_$(1)_$(2).lib --mode $(1) --corner $(2) \
	    --netlist $(HANDOFF)/ll_port.v --spef $(HANDOFF)/ll_port_$(2).spef --sdc $(HANDOFF)/ll_port_$(1)_$(2).sdc \
	    --reader constraints/integration/model.sdc --lef $(handoff_lef) --abstract $(HANDOFF)/ll_port.lef \
	    --liberty $$(call handoff_liberty,$(call handoff_tag,$(2))) --work $(HANDOFF_CHECK)/$(1)_$(2) --result $$@.part \
	    > $(HANDOFF_CHECK)/$(1)_$(2).log 2>&1; grep -v "log " $(HANDOFF_CHECK)/$(1)_$(2).log
	@mv $$@.part $$@
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_check,$(mode),$(corner)))))

# Show the pin check failing on an abstract with one pin moved to another
# edge, one on the wrong layer and one missing.
handoff-check-bad:
	@mkdir -p $(HANDOFF_CHECK)
	@! $(PYTHON) scripts/check_views.py pins --lef tests/cases/handoff_bad.lef --def tests/cases/handoff_bad.def \
	    > $(HANDOFF_CHECK)/bad.log 2>&1 || { cat $(HANDOFF_CHECK)/bad.log; echo "handoff-check-bad: the broken abstract passed"; exit 1; }
	@cat $(HANDOFF_CHECK)/bad.log
	@grep -q "check_views: FAIL" $(HANDOFF_CHECK)/bad.log
	@echo "handoff-check-bad: the broken abstract fails, as it must"

# Show the constraints' generator failing on shift constraints that bring
# clocks of their own on the gate outputs.
handoff-sdc-bad:
	@mkdir -p $(HANDOFF_CHECK)
	@! $(PYTHON) scripts/handoff_sdc.py --mode-sdc tests/cases/handoff_bad.sdc --mode shift --corner slow \
	    --arrivals tests/cases/handoff_bad_arrivals.txt --run tests/cases --out $(HANDOFF_CHECK)/bad.sdc \
	    > $(HANDOFF_CHECK)/bad_sdc.log 2>&1 || { cat $(HANDOFF_CHECK)/bad_sdc.log; echo "handoff-sdc-bad: the bad constraints passed"; exit 1; }
	@cat $(HANDOFF_CHECK)/bad_sdc.log
	@grep -q "handoff_sdc: FAIL" $(HANDOFF_CHECK)/bad_sdc.log
	@test ! -f $(HANDOFF_CHECK)/bad.sdc
	@echo "handoff-sdc-bad: the bad constraints fail, as they must"
