# Tools of the flow and their command lines

# synthesis
SYNTHESIS := gatesyn
SYNTHESIZE = $(SYNTHESIS) tools/synth.tcl

# placement and routing, with the steps that use the router's own commands
LAYOUT := laypnr
LAYOUT_HOOKS := tools/layout_hooks.tcl
PLACE_AND_ROUTE = env LAYOUT_HOOKS=$(LAYOUT_HOOKS) $(LAYOUT) -exit

# simulation
SIMULATOR := poppy

# equivalence
EQUIVALENCE := eqcheck
PROVE = $(EQUIVALENCE) --config

# Write the reference of the RTL for the equivalence check, without the
# scan outputs, which the RTL ties low and the layout stitches.
REFERENCE = $(SYNTHESIS) ref --top ll_port --remove-port scan_out

# versions, which the stage fingerprints include
TOOL_VERSIONS := $(shell $(SYNTHESIS) --version; $(LAYOUT) --version; $(EQUIVALENCE) --version)
