# Worst setup paths of a routed ll_port at the slow corner

source [file dirname [info script]]/settings.tcl
set_thread_count 4

# read the slow libraries and the memories' views
set lib_dir $platform/lib/NLDM
foreach flavour $flavours {
    dict for {family release} {SEQ 220123.lib INVBUF 220122.lib.gz SIMPLE 211120.lib.gz AO 211120.lib.gz OA 211120.lib.gz} {
        read_liberty $lib_dir/asap7sc7p5t_${family}_[dict get $flavour_names $flavour]_SS_nldm_$release
    }
}
foreach macro $macro_masters {
    read_liberty $::env(MEMORY_VIEWS)/$macro.lib
}

# read the routed netlist
read_lef $tech_lef
foreach flavour $flavours {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $macro_masters {
    read_lef $platform/lef/$macro.lef
}
read_verilog $::env(NETLIST)
link_design ll_port

# Its wires, then its constraints after the
# tree. The port budgets take their reference register from the clock
# arrivals when the constraints are read, so the wires come first, as in
# sign-off: read before them, the reference fell on another register 6.7 ps
# later on release 1.1's worst path.
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# Report the 20 worst endpoints of each path group, with the clock paths
# expanded, so that skew and wire delay can be read off each path.
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format full_clock_expanded \
    -fields {fanout cap slew input_pins} -digits 4 > $::env(PATHS)
report_wns -digits 4
report_tns -digits 4
