# Routed ll_port at one corner

source [file dirname [info script]]/settings.tcl
set_thread_count 4

# read the libraries of this corner alone
set tag [dict get {slow SS typical TT fast FF} $::env(CORNER)]
set lib_dir $platform/lib/NLDM
foreach flavour $flavours {
    dict for {family release} {SEQ 220123.lib INVBUF 220122.lib.gz SIMPLE 211120.lib.gz AO 211120.lib.gz OA 211120.lib.gz} {
        read_liberty $lib_dir/asap7sc7p5t_${family}_[dict get $flavour_names $flavour]_${tag}_nldm_$release
    }
}

# The memories have a typical view only, which every corner reads.
foreach macro $macro_masters {
    read_liberty $::env(MEMORY_VIEWS)/$macro.lib
}

# Read the routed netlist that the layout wrote. The database itself is
# newer than the timer's reader.
read_lef $tech_lef
foreach flavour $flavours {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $macro_masters {
    read_lef $platform/lef/$macro.lef
}
read_verilog $::env(NETLIST)
link_design ll_port
set ::clock_tree_built 1
