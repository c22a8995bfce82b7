# Abstract, netlists and parasitics of ll_port

source [file dirname [info script]]/settings.tcl
set_thread_count 4
set out $::env(HANDOFF_DIR)
file mkdir $out

# read the routed design
read_lef $tech_lef
foreach flavour $flavours {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $macro_masters {
    read_lef $platform/lef/$macro.lef
}
read_db $::env(FINAL_DB)

# write the layout, and the netlist with and without the physical-only cells
write_def $out/ll_port.def
write_verilog -remove_cells $physical_cells $out/ll_port.v
write_verilog $out/ll_port_physical.v

# Extract the routed wires once. The kit has one set of RC rules, so
# every corner's SPEF holds the same wires.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach corner $::env(CORNERS) {
    write_spef $out/ll_port_$corner.spef
}

# write the abstract, with the signal and supply pins as routed
write_abstract_lef $out/ll_port.abstract.lef

# Obstruct M1 to M8 over the whole block, in place of the abstract's
# merged shapes, since the cells and wires fill M1 to M7 and the straps
# cover M8. Every M9 shape is a strap or ring of the supply pins, so M9
# stays open for the chip's grid. The implant layers are dropped.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set die [[ord::get_db_block] getDieArea]
set outline [format "%.3f %.3f %.3f %.3f" [expr {double([$die xMin]) / $dbu}] [expr {double([$die yMin]) / $dbu}] \
    [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
set in [open $out/ll_port.abstract.lef]
set text [read $in]
close $in
set obstructions "  OBS\n"
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8} {
    append obstructions "    LAYER $layer ;\n      RECT $outline ;\n"
}
append obstructions "  END\n"
if {![regsub {\n  OBS\n.*?\n  END\n} $text "\n$obstructions" text]} {
    error "no obstructions in the abstract"
}
set lef [open $out/ll_port.lef w]
puts -nonewline $lef $text
close $lef
file delete $out/ll_port.abstract.lef
