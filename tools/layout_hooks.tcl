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

# Time each input of a gate on its own, as sign-off's timer does. The
# router's default times the inputs of a gate that carry one signal as
# switching together, which takes other arcs of the AO and OA cells, so
# that a timing model written under it disagreed with flat sign-off timing
# by up to 8.4 ps on ig_credit (run 7).
proc time_gate_inputs_alone {} {
    set_joint_inputs 0
}
