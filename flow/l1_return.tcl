# Delays of the four clock crossings on the way back into L1 after a core
# reset, on a routed ll_port at one corner
#
# For each crossing, the window in which a change launched at an ideal clock
# edge can be taken by the synchronizer's first stage, counted from that
# edge to the ideal edge of the capturing clock:
#   late end  = arrival at D - capture clock latency + setup time
#   early end = arrival at D - capture clock latency - hold time
# A change inside the window can be taken at either edge, as a metastable
# first stage resolves either way. Both clocks get one period here, so that
# the slack reads the window directly: late end = period - setup slack,
# early end = hold slack. The chip's clocks are asynchronous, so the phase
# between them is left to the derivation (scripts/l1_return.py).

source [file dirname [info script]]/handoff_read.tcl

read_spef $::env(SPEF)

set period 10000.0
create_clock -name core_clk -period $period [get_ports core_clk]
create_clock -name tx_clk -period $period [get_ports tx_clk]
set_propagated_clock [all_clocks]

# launching register and first stage of each crossing, in the order of the
# way back
set crossings {
    reset_to_tx      {core_reset$_DFF_P_}               {u_txfifo.u_wr_reset_sync.stage1$_DFF_P_}
    flush_to_core    {u_txfifo.rd_flushing$_DFF_P_}     {u_txfifo.u_rd_flush_sync.stage1$_DFF_P_}
    request_to_tx    {u_link.elecidle_req$_DFFE_PP_}    {u_txfifo.u_elecidle_sync.stage1$_DFF_P_}
    level_to_core    {u_txfifo.elecidle_level$_DFF_P_}  {u_txfifo.u_elecidle_ack_sync.stage1$_DFF_P_}
}

set out [open $::env(WINDOWS) w]
puts $out "# crossing, launching register, first stage, early end ps, late end ps ($::env(CORNER) corner)"
foreach {name from to} $crossings {
    foreach cell [list $from $to] {
        if {[llength [get_cells -quiet $cell]] != 1} {
            error "l1_return: no register $cell in the netlist"
        }
    }
    set late [find_timing_paths -from [get_cells $from] -to [get_cells $to] -path_delay max -group_path_count 1]
    set early [find_timing_paths -from [get_cells $from] -to [get_cells $to] -path_delay min -group_path_count 1]
    if {[llength $late] != 1 || [llength $early] != 1} {
        error "l1_return: no timed path from $from to $to"
    }
    set late_end [expr {$period - [get_property [lindex $late 0] slack]}]
    set early_end [get_property [lindex $early 0] slack]
    puts $out [format "%-14s %-36s %-46s %8.1f %8.1f" $name $from $to $early_end $late_end]
    report_checks -from [get_cells $from] -to [get_cells $to] -path_delay min_max -format full_clock_expanded -digits 1
}
close $out
puts "l1_return: four crossings at the $::env(CORNER) corner written to $::env(WINDOWS)"
