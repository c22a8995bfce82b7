# Timing and size report of a stage

# Write the slack of every clock, setup at the slow corner and hold at the
# fast one, the worst paths, and the size and flavours of the cells.
proc report_stage {name} {
    set file $::reports/$name.rpt
    set out [open $file w]
    puts $out "Stage $name"
    puts $out ""
    puts $out [format "%-10s %10s %10s %10s %10s" clock "setup WS" "setup TNS" "hold WS" "hold TNS"]
    foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
        set setup [clock_slacks $clock max slow]
        set hold [clock_slacks $clock min fast]
        puts $out [format "%-10s %10.1f %10.1f %10.1f %10.1f" $clock {*}$setup {*}$hold]
    }
    puts $out ""

    # insertion and spread of each tree over its registers and memories, late at the slow corner
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        puts $out [format "%-10s %8s %8s %8s %8s %8s" clock sinks earliest mean latest spread]
        foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
            set times {}
            foreach pin [all_registers -clock $clock -clock_pins] {
                set time [get_property $pin arrival_max_rise]
                if {$time ne ""} {
                    lappend times $time
                }
            }
            if {![llength $times]} continue
            set times [lsort -real $times]
            puts $out [format "%-10s %8d %8.1f %8.1f %8.1f %8.1f" $clock [llength $times] [lindex $times 0] \
                [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [lindex $times end] \
                [expr {[lindex $times end] - [lindex $times 0]}]]
        }
        puts $out ""
    }

    # count cells by flavour, and the core utilization
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set counts {L 0 R 0 SL 0}
    set area 0.0
    set cells 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[string match FILLER* [$master getName]]} continue
        set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        set area [expr {$area + $size}]
        if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
        incr cells
        if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
            dict incr counts $flavour
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    puts $out [format "Cells %d (LVT %d, RVT %d, SLVT %d = %.1f%%), utilization %.1f%%" $cells \
        [dict get $counts L] [dict get $counts R] [dict get $counts SL] \
        [expr {100.0 * [dict get $counts SL] / $cells}] [expr {100.0 * $area / $core_area}]]
    puts $out ""
    close $out

    # append the worst paths
    report_checks -path_delay max -corner slow -group_path_count 1 -format full_clock_expanded >> $file
    report_checks -path_delay min -corner fast -group_path_count 1 >> $file
    set in [open $file]
    puts [join [lrange [split [read $in] \n] 0 19] \n]
    close $in
}

# Worst slack and total negative slack of one clock's endpoints, at one corner.
proc clock_slacks {clock side corner} {
    set worst NaN
    foreach path [find_timing_paths -path_delay $side -corner $corner -to [get_clocks $clock] -group_path_count 1] {
        set worst [get_property $path slack]
    }
    set total 0.0
    foreach path [find_timing_paths -path_delay $side -corner $corner -to [get_clocks $clock] \
                      -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0] {
        set total [expr {$total + [get_property $path slack]}]
    }
    return [list $worst $total]
}
