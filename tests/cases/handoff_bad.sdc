# Scan shift mode with clocks of its own on the gate outputs

source /opt/signoff/sdc.tcl

# core clock
create_clock -name core_clk -period 10000.0 [get_ports core_clk]

# gated clocks, with no latency ahead of the gates
foreach gate [get_cells -hierarchical *.u_icg] {
    set name [get_full_name $gate]
    create_generated_clock -name gated_[string map {. _} $name] -combinational \
        -source [get_ports core_clk] -master_clock core_clk [get_pins $name/GCLK]
}

# propagated clocks behind the tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
