# Layout steps on the router's own commands

# Even out a built clock tree, the memories' clock pins included.
proc balance_clock_tree {max_skew} {
    repair_clock_tree -max_skew $max_skew
}

# Repair setup and hold on the extracted wires of a routed design, and
# route again what the repair changes.
proc repair_routed_design {hold_margin route_args extract_args} {
    repair_routed_timing -hold_margin $hold_margin -route_args $route_args -extract_args $extract_args
}
