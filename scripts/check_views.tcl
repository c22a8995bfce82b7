# Port slacks of ll_port, flat or through its timing model

set role $::env(ROLE)
set out [open $::env(SLACKS) w]
puts "check_views: $role timing, [file tail $::env(HANDOFF_SDC)]"

# read the routed block at one corner, or the wrapper around the model
foreach file $::env(LEFS) {
    read_lef $file
}
if {$role eq "flat"} {
    foreach file $::env(LIBERTY) {
        read_liberty $file
    }
    read_verilog $::env(NETLIST)
    link_design ll_port
    read_sdc $::env(SDC)
    read_spef $::env(SPEF)
} else {
    read_liberty $::env(MODEL)
    read_verilog $::env(WRAPPER)
    link_design ll_port_wrapper
    read_sdc $::env(SDC)
}
report_checks -path_delay max -group_path_count 1 -format end

# Write each port's worst setup and hold slack, or none where no path is
# timed. A port that reaches no cell pin (eg_last) has no path.
proc slack_text {port property} {
    set net [get_nets -quiet [get_full_name $port]]
    if {$net eq "" || ![llength [get_pins -quiet -of_objects $net]]} {
        return none
    }
    set value [get_property $port $property]
    if {$value eq "" || [string is double -strict $value] == 0 || abs($value) > 1e20} {
        return none
    }
    return [format %.2f $value]
}
foreach port [get_ports *] {
    set name [get_full_name $port]
    puts $out [format "port %s %s %s %s" $name [get_property $port direction] \
        [slack_text $port slack_max] [slack_text $port slack_min]]
}

# write the constraints as read
if {$role eq "flat"} {
    write_sdc -digits 6 $::env(FLAT_SDC)
}
close $out
puts "check_views: $role timing done"
