# Gray pointer buses into their synchronizers

proc fail {message} {
    puts "gray_report: FAIL $message"
    exit 1
}

proc input {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
    return $::env($name)
}

# Take the inputs from the environment, since openroad passes no arguments
# to a script. LIBERTY and LEF, if set, replace the kit's files.
set netlist [input NETLIST]
set spef [input SPEF]
set sdc [input SDC]
set max_arrival 500.0
set max_spread 100.0

# Each elastic buffer sends its write pointer to core_clk and its read
# pointer back to its lane clock. The transmit FIFO does the same between
# core_clk and tx_clk.
set buses {}
foreach lane {0 1 2 3} {
    lappend buses u_eb$lane.u_wr_gray_sync core_clk u_eb$lane.u_rd_gray_sync rx_lclk$lane
}
lappend buses u_txfifo.u_wr_gray_sync tx_clk u_txfifo.u_rd_gray_sync core_clk

# read the slow corner's libraries and the kit's LEF
if {[info exists ::env(LIBERTY)] && $::env(LIBERTY) ne ""} {
    set libraries $::env(LIBERTY)
} else {
    set lib_dir [input PLATFORM_DIR]/lib/NLDM
    set libraries {}
    foreach flavour {LVT RVT SLVT} {
        foreach {family date} {SEQ 220123.lib INVBUF 220122.lib.gz SIMPLE 211120.lib.gz AO 211120.lib.gz OA 211120.lib.gz} {
            lappend libraries $lib_dir/asap7sc7p5t_${family}_${flavour}_SS_nldm_$date
        }
    }
    foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
        lappend libraries $lib_dir/$macro.lib
    }
}
if {[info exists ::env(LEF)] && $::env(LEF) ne ""} {
    set lefs $::env(LEF)
} else {
    set lef_dir [input PLATFORM_DIR]/lef
    set lefs [list $lef_dir/asap7_tech_1x_201209.lef]
    foreach flavour {L R SL} {
        lappend lefs $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
    foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
        lappend lefs $lef_dir/$macro.lef
    }
}
foreach file [concat $libraries $lefs [list $netlist $spef $sdc]] {
    if {![file readable $file]} {
        fail "cannot read $file"
    }
}
puts "gray_report: slow corner, [llength $libraries] Liberty files"
foreach library $libraries {
    read_liberty $library
}
foreach lef $lefs {
    read_lef $lef
}

# read the design with propagated clocks and the extracted wires
puts "gray_report: reading $netlist"
read_verilog $netlist
link_design ll_port
puts "gray_report: reading $sdc"
set clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
puts "gray_report: reading $spef"
read_spef $spef

# Measure each bit from the launching clock pin to the first stage's data
# pin, as set_max_delay -ignore_clock_latency does. The path's own points
# carry the launch clock's latency, so it is taken off again.
suppress_message STA 1010
set failures {}
set widths {}
set worst_arrival 0.0
set worst_spread 0.0
foreach {bus capture} $buses {
    set stages [get_cells -quiet "$bus.stage1*"]
    if {![llength $stages]} {
        lappend failures "$bus has no first-stage flip-flops"
        puts "\ngray_report: $bus not found"
        continue
    }
    set rows {}
    foreach stage $stages {
        set name [get_full_name $stage]
        if {![regexp {stage1\[(\d+)\]} $name -> bit]} {
            fail "no bit index in $name"
        }
        set data [get_pins -quiet $name/D]
        if {![llength $data]} {
            fail "$name has no D pin"
        }
        set paths [find_timing_paths -to $data -path_delay max -unconstrained -group_path_count 1]
        if {![llength $paths]} {
            fail "no path into $name/D"
        }
        set points [get_property [lindex $paths 0] points]
        set output [get_property [lindex $points 0] pin]
        set launcher [get_cells -of_objects $output]
        set start [get_pins -quiet -of_objects $launcher -filter "is_register_clock == 1"]
        if {[llength $start] != 1} {
            lappend failures "$name/D starts at [get_full_name $output], not at a register"
            continue
        }
        set launch [get_property $start arrival_max_rise]
        set arrival [get_property [lindex $points end] arrival]
        set delay [expr {$arrival - $launch}]
        set start_clocks [lmap clock [get_property $start clocks] { get_name $clock }]
        set end_clocks [lmap clock [get_property [get_pins $name/CLK] clocks] { get_name $clock }]
        if {$end_clocks ne [list $capture]} {
            lappend failures "$name is clocked by {$end_clocks}, not $capture"
        }
        if {$start_clocks eq $end_clocks} {
            lappend failures "$name/D starts in its own domain, at [get_full_name $start]"
        }
        lappend rows [list $bit $delay [get_full_name $start] $start_clocks]
    }

    # print the bus
    if {![llength $rows]} {
        continue
    }
    set rows [lsort -integer -index 0 $rows]
    set delays [lmap row $rows { lindex $row 1 }]
    set spread [expr {[tcl::mathfunc::max {*}$delays] - [tcl::mathfunc::min {*}$delays]}]
    set bits [lmap row $rows { lindex $row 0 }]
    puts ""
    puts "gray_report: $bus, [llength $rows] bits into $capture"
    puts [format "  %4s %9s  %s" bit "delay ps" "launched by"]
    foreach row $rows {
        lassign $row bit delay start clocks
        puts [format "  %4d %9.1f  %s (%s)" $bit $delay $start $clocks]
        if {$delay > $max_arrival} {
            lappend failures [format "%s bit %d arrives at %.1f ps" $bus $bit $delay]
        }
    }
    puts [format "  spread %.1f ps" $spread]
    if {$bits ne [lsearch -all $bits *]} {
        lappend failures "$bus has bits {$bits}, not 0 to [expr {[llength $bits] - 1}]"
    }
    if {$spread > $max_spread} {
        lappend failures [format "%s spread %.1f ps" $bus $spread]
    }
    set worst_arrival [expr {max($worst_arrival, [tcl::mathfunc::max {*}$delays])}]
    set worst_spread [expr {max($worst_spread, $spread)}]
    dict set widths [lindex [split $bus .] 0] [lindex [split $bus .] 1] [llength $rows]
}

# Both pointers of a FIFO count the same positions, so their buses must be
# equally wide.
dict for {unit pointers} $widths {
    if {[llength [lsort -unique [dict values $pointers]]] != 1} {
        lappend failures "$unit has pointer buses of different widths: $pointers"
    }
}

# judge the worst bus
puts ""
foreach failure $failures {
    puts "gray_report: $failure"
}
set summary [format "worst arrival %.1f ps (limit %.0f), worst spread %.1f ps (limit %.0f)" \
    $worst_arrival $max_arrival $worst_spread $max_spread]
if {[llength $failures]} {
    fail $summary
}
puts "gray_report: PASS $summary"
