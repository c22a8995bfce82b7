# Engineering change on the routed ll_port

set clock_tree_built 1
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/report.tcl
set block [ord::get_db_block]

# Take the fill out, then keep every cell where it stands, so that only
# new and resized cells move.
remove_fillers
set fixed {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend fixed $inst
    }
}

# Open the routes for changes.
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -start_incremental

# Apply the change: an edit script if one is given, else a timing repair on
# the extracted wires, setup at the slow corner and hold at the fast one.
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}
if {[info exists ::env(ECO_EDITS)]} {
    source $::env(ECO_EDITS)
} else {
    repair_timing -setup
    repair_timing -hold -hold_margin $hold_margin
}
detailed_placement
foreach inst $fixed {
    $inst setPlacementStatus PLACED
}

# Reroute the nets of new and changed cells.
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr changed
        }
    }
}
puts "ECO: $changed nets to route again"
global_route -end_incremental
lassign [split $signal_layers -] bottom top
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -output_drc $reports/eco_drc.rpt

# fill again, save and time
filler_placement $fill_cells
check_placement
global_connect
write_db $results/7_eco.odb
write_def $results/7_eco.def
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_stage 7_eco
