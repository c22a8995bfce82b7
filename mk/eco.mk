# ECO 1 on the routed database of release 1.0 (release 1.1)
#
# Later releases are laid out again from their RTL (mk/eco2.mk), so make
# signoff and CI no longer build this layout. Its targets stay to rebuild
# release 1.1 as delivered; its sign-off configuration, bench and report
# targets are those of commit 57e3bc4.

ECO := $(BUILD)/eco
ECO_PATCH := eco/ll_eco1.patch
ECO_REGISTERS := eco/ll_eco1.registers
ECO_HOOKS := tools/eco_hooks.tcl
ECO_RTL = $(ECO)/rtl/ll_pkg.sv $(filter-out $(ECO)/rtl/ll_pkg.sv,$(patsubst rtl/%,$(ECO)/rtl/%,$(sort $(wildcard rtl/*.sv))))
ECO_PNR := $(ECO)/pnr
CELL_LEFS := $(foreach flavour,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
    $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)

.PHONY: eco eco-rtl eco-synth eco-equiv

# the changed RTL: a copy of the release's with the patch applied
eco-rtl: $(ECO)/design.json
$(ECO)/rtl.sha: FORCE
	$(call fingerprint,$(RTL) $(wildcard rtl/macros/*.sv) design.json $(ECO_PATCH))
$(ECO)/design.json: $(ECO)/rtl.sha
	@echo "== ECO 1: patched RTL"
	@rm -rf $(ECO)/rtl && mkdir -p $(ECO) && cp -r rtl $(ECO)/rtl
	@patch -d $(ECO) -p1 -s --no-backup-if-mismatch < $(ECO_PATCH)
	@sed 's|"rtl/ll_|"$(ECO)/rtl/ll_|' design.json > $@

# synthesis of the changed RTL, the reference for equivalence
eco-synth: $(ECO)/synth/ll_port.v
$(ECO)/synth/inputs.sha: $(ECO)/rtl.sha FORCE
	$(call fingerprint,$< $(SDC) tools/synth.tcl tools/tools.mk)
$(ECO)/synth/ll_port.v: $(ECO)/synth/inputs.sha $(ECO)/design.json
	@mkdir -p $(@D)
	@echo "== ECO 1: synthesis"
	@rm -rf $(@D)/stages
	@env SYNTH_DIR=$(@D) RTL_FILES="$(ECO_RTL)" SDC_FILE=$(SDC) MACROS="$(MACROS)" \
	    $(SYNTHESIZE) > $(@D)/synth.log 2>&1 || { rm -f $@; tail -30 $(@D)/synth.log; exit 1; }
	@awk '/ cells$$/ { print "Cells:", $$1, "area", $$2, "um2" }' $(@D)/cells.txt

# the release's layout netlist with the changed cones and the new flip-flops
$(ECO)/ll_port_eco1.v: $(ECO)/synth/ll_port.v $(PNR)/final.def scripts/eco_netlist.py $(ECO_REGISTERS)
	@echo "== ECO 1: netlist"
	@$(PYTHON) scripts/eco_netlist.py --layout $(PNR)/final.v --changed $(ECO)/synth/ll_port.v \
	    $(foreach lef,$(CELL_LEFS),--lef $(lef)) --registers $(ECO_REGISTERS) \
	    --chains $(PNR)/scan_chains.txt --chains-out $(ECO)/scan_chains.txt \
	    --summary $(ECO)/eco_netlist.txt --out $@ || { rm -f $@; exit 1; }

# The reference for equivalence: release 1.0's synthesized netlist with the
# changed registers' cones of the new synthesis, the same cones that the
# layout takes. Sign-off could not decide the CRC correction terms between
# two whole syntheses (219 undecided registers, runs/eco1_layout.rst).
$(ECO)/reference/ll_port.v: $(ECO)/synth/ll_port.v $(SYNTH)/ll_port.v scripts/eco_netlist.py $(ECO_REGISTERS)
	@mkdir -p $(@D)
	@echo "== ECO 1: reference netlist"
	@$(PYTHON) scripts/eco_netlist.py --plain --layout $(SYNTH)/ll_port.v --changed $(ECO)/synth/ll_port.v \
	    $(foreach lef,$(CELL_LEFS),--lef $(lef)) --registers $(ECO_REGISTERS) \
	    --summary $(@D)/eco_netlist.txt --out $@ > $(@D)/eco_netlist.log 2>&1 || { rm -f $@; tail -5 $(@D)/eco_netlist.log; exit 1; }

# the ECO stage on the release's routed database, then the GDS
eco: $(ECO_PNR)/final.gds $(ECO)/reference/ll_port.v
$(ECO_PNR)/final.sha: $(PNR)/final.sha $(ECO)/synth/inputs.sha FORCE
	$(call fingerprint,$(PNR)/final.sha $(ECO)/synth/inputs.sha $(LAYOUT_COMMON) $(ECO_HOOKS) flow/eco1.tcl scripts/eco_netlist.py $(ECO_REGISTERS))
$(ECO_PNR)/final.def: $(ECO_PNR)/final.sha $(ECO)/ll_port_eco1.v $(PNR)/final.def
	@mkdir -p $(ECO_PNR)/logs
	@echo "== ECO 1: layout"
	@env RESULTS_DIR=$(ECO_PNR) REPORTS_DIR=$(ECO_PNR)/reports SDC_FILE=$(SDC) INPUT_DB=$(PNR)/6_final.odb \
	    ECO_NETLIST=$(ECO)/ll_port_eco1.v ECO_HOOKS=$(ECO_HOOKS) $(PLACE_AND_ROUTE) flow/eco1.tcl > $(ECO_PNR)/logs/eco1.log 2>&1 \
	    || { rm -f $@; tail -30 $(ECO_PNR)/logs/eco1.log; exit 1; }
	@head -12 $(ECO_PNR)/reports/7_eco1.rpt
$(ECO_PNR)/final.gds: $(ECO_PNR)/final.def
	@echo "== ECO 1: GDS"
	@$(PYTHON) flow/merge_gds.py $(ECO_PNR)/final.def $@ > $(ECO_PNR)/logs/merge_gds.log 2>&1 \
	    || { tail -20 $(ECO_PNR)/logs/merge_gds.log; exit 1; }

# Release 1.0's abstract, which integration holds, and the check that the
# ECO's abstract keeps its size and every pin
RELEASE_HANDOFF := $(BUILD)/handoff_1_0
.PHONY: release-abstract lef-pins lef-pins-bad
release-abstract:
	@$(MAKE) --no-print-directory $(RELEASE_HANDOFF)/ll_port.lef HANDOFF=$(RELEASE_HANDOFF) FINAL_DB=$(PNR)/6_final.odb \
	    FINAL_GDS=$(PNR)/final.gds
lef-pins: release-abstract $(HANDOFF)/ll_port.lef
	@$(PYTHON) scripts/compare_lef_pins.py --reference $(RELEASE_HANDOFF)/ll_port.lef --new $(HANDOFF)/ll_port.lef
lef-pins-bad: $(HANDOFF)/ll_port.lef
	@mkdir -p $(HANDOFF_CHECK)
	@$(PYTHON) scripts/compare_lef_pins.py --reference $(HANDOFF)/ll_port.lef --new $(HANDOFF)/ll_port.lef \
	    --break-copy $(HANDOFF_CHECK)/pin_moved.lef
	@! $(PYTHON) scripts/compare_lef_pins.py --reference $(HANDOFF)/ll_port.lef --new $(HANDOFF_CHECK)/pin_moved.lef
	@echo "lef-pins-bad: the abstract with a moved pin fails, as it must"

# picture of the ECO layout, each added cell circled
.PHONY: eco-image
eco-image: doc/images/eco1_layout.png
doc/images/eco1_layout.png: $(ECO_PNR)/final.def flow/eco_image.tcl
	@mkdir -p $(ECO)/image
	@env QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(ECO_PNR)/final.def MARK_LIST=$(ECO_PNR)/reports/eco1_cells.txt \
	    IMAGE_FILE=$(ECO)/image/layout.png MARK_FILE=$(ECO)/image/marks.txt \
	    $(OPENROAD) -exit -no_splash flow/eco_image.tcl > $(ECO)/image/image.log 2>&1 || { tail -20 $(ECO)/image/image.log; exit 1; }
	@convert $(ECO)/image/layout.png -fill none -stroke white -strokewidth 3 \
	    -draw "$$(awk '{ printf "circle %d,%d %d,%d ", $$1, $$2, $$1 + 7, $$2 }' $(ECO)/image/marks.txt)" -resize 720x PNG8:$@
	@grep eco_image: $(ECO)/image/image.log

# the two linked ports on the changed RTL
.PHONY: eco-link-bench
ECO_LINK_BENCH ?= $(ECO)/link_bench
eco-link-bench: $(ECO)/design.json
	@$(MAKE) --no-print-directory link-bench RTL="$(ECO_RTL)" LINK_BENCH=$(ECO_LINK_BENCH)
