# Constraints check on the synthesized netlist

# The Liberty files of the slow corner warn of timing groups on output pins.
suppress_msg 1212

# read the slow corner and the netlist
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach flavour {LVT RVT SLVT} {
    dict for {family release} {SEQ 220123.lib INVBUF 220122.lib.gz SIMPLE 211120.lib.gz AO 211120.lib.gz OA 211120.lib.gz} {
        read_liberty $lib_dir/asap7sc7p5t_${family}_${flavour}_SS_nldm_$release
    }
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
    read_liberty $lib_dir/$macro.lib
}
read_verilog $::env(NETLIST)
link_design ll_port

# Read the mode's constraints and fail on any warning of the reading or the
# setup checks: unclocked registers, unconstrained ends, missing delays.
puts "checking $::env(SDC_FILE)"
with_output_to_variable output {
    read_sdc $::env(SDC_FILE)

    # In the shift mode scan_en holds the clock gates open, and this timer
    # passes no edge through a gate whose test enable is constant. Sign-off
    # times the registers behind them through the gates; here each gate's
    # output gets a clock of its own, so that they count as constrained.
    if {[info exists ::env(GATES_HELD_OPEN)]} {
        foreach pin [get_pins -hierarchical *u_icg/GCLK] {
            set name [get_full_name $pin]
            create_generated_clock -name held_[string map {. _ / _} $name] -combinational \
                -source [get_ports core_clk] -master_clock core_clk $pin
        }
    }
    check_setup -verbose
}
puts $output
set found [regexp -all -line {^Warning} $output]
if {$found} {
    puts "$::env(SDC_FILE): $found warnings"
    exit 1
}
puts "$::env(SDC_FILE): read and checked without warnings"
