# ECO steps on the router's own commands

# Open a routed design for small edits, before the edits are made.
proc open_routed_edits {} {
    follow_edits
}

# Take the design to a new netlist, keeping every cell that still serves,
# and return the number of nets whose pins changed.
proc take_netlist {file} {
    return [update_netlist $file]
}

# Place the cells that the edits changed, route the changed nets to the
# end and extract, and return the router's figures.
proc finish_routed_edits {route_args} {
    return [follow_edits -detailed -route_args $route_args]
}
