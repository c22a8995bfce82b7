# Placement of ll_port

source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/report.tcl

# place for timing and routes, from the chains' first placement
global_placement -timing_driven -routability_driven -density $place_density

# buffer the ports, then repair slew, load and fan-out, scan_en among them
estimate_parasitics -placement
buffer_ports
repair_design
detailed_placement

# Repair setup at the slow corner, then hold at the fast one.
estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_connect

# save, with the netlist for the equivalence check, and report
save_stage 3_2_place
write_verilog $results/3_2_place.v
estimate_parasitics -placement
report_stage 3_2_place
