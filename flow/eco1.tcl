# ECO 1 on the routed ll_port of release 1.0

set clock_tree_built 1
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/report.tcl
source $::env(ECO_HOOKS)
set block [ord::get_db_block]

# note where every cell of the release stands
set start {}
foreach inst [$block getInsts] {
    dict set start [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getOrigin] [$inst getOrient]]
}

# open the routes for the edits
set_routing_layers -signal $signal_layers -clock $clock_layers
open_routed_edits

# take the netlist of the change: new cones, new flip-flops and their chain
set changed_nets [take_netlist $::env(ECO_NETLIST)]
puts "ECO: $changed_nets nets have other pins"

# take the fill out, to be put back once the design is routed
remove_fillers

# Hold every cell of the release where it stands, so that only the new
# cells are placed.
set held {}
foreach inst [$block getInsts] {
    if {[dict exists $start [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}

# Place the new cells in free sites near their pins. The rows next to the
# transmit FIFO are full, so a new cell may go up to 20 um away.
detailed_placement -max_displacement {20 20}

# route the changed nets
lassign [split $signal_layers -] bottom top
set figures [finish_routed_edits [list -bottom_routing_layer $bottom -top_routing_layer $top -output_drc $reports/eco1_drc.rpt]]
puts "ECO: $figures"

# Repair slew and load on the extracted wires. The copied cones come at the
# sizes of synthesis, and one of their gates drives the four transmit lanes.
repair_design
detailed_placement -max_displacement {20 20}
set figures [finish_routed_edits [list -bottom_routing_layer $bottom -top_routing_layer $top -output_drc $reports/eco1_drc.rpt]]
puts "ECO: after the repair, $figures"
foreach inst $held {
    $inst setPlacementStatus PLACED
}

# fill the gaps that removed cells leave
filler_placement $fill_cells
check_placement
global_connect
foreach net {VDD VSS} {
    if {![check_power_grid -net $net]} {
        error "the $net grid is not connected"
    }
}

# list what moved, came and went against the release
set out [open $reports/eco1_cells.txt w]
set seen {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getOrigin] [$inst getOrient]]
    dict set seen $name 1
    if {![dict exists $start $name]} {
        puts $out "added\t$name\t$now"
    } elseif {[dict get $start $name] ne $now} {
        puts $out "changed\t$name\t[dict get $start $name]\t$now"
    }
}
dict for {name was} $start {
    if {![dict exists $seen $name]} {
        puts $out "removed\t$name\t$was"
    }
}
close $out

# write the database, the DEF and the netlist for sign-off
write_db $results/7_eco1.odb
write_def $results/final.def
write_verilog -remove_cells $physical_cells $results/final.v

# time the changed design on extracted wires
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_stage 7_eco1
