# Routing of ll_port

set clock_tree_built 1
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/report.tcl

# layers: signals up to M7, upper clock nets on M5 to M7
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment

# route globally, with no overflow allowed
global_route -congestion_report_file $reports/congestion.rpt

# repair on the global routes, setup at the slow corner, hold at the fast one
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
check_placement
global_connect
save_stage 5_1_grt

# route in detail on M2 to M7
lassign [split $signal_layers -] bottom top
set route_args [list -bottom_routing_layer $bottom -top_routing_layer $top -droute_end_iter 64]
detailed_route {*}$route_args -output_drc $reports/route_drc.rpt

# repair again on the extracted wires, and route what changes
repair_routed_design $hold_margin $route_args [list -for_timing -ext_model_file $platform/rcx_patterns.rules]
check_antennas -report_file $reports/antenna.rpt
save_stage 5_2_route

# time the routed design on extracted wires
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_stage 5_2_route
