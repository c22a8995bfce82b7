# Fill and final database of ll_port

set clock_tree_built 1
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/report.tcl

# fill every row that the cells leave free
filler_placement $fill_cells
check_placement
global_connect

# every supply shape must reach the straps
foreach net {VDD VSS} {
    if {![check_power_grid -net $net]} {
        error "the $net grid is not connected"
    }
}

# write the database, the DEF and the netlist for sign-off
write_db $results/6_final.odb
write_def $results/final.def
write_verilog -remove_cells $physical_cells $results/final.v

# time the final design on extracted wires
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_stage 6_final
