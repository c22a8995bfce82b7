# Standard-cell power of ll_port from one activity file

proc fail {message} {
    puts "idle_power: FAIL $message"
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
set vcd [input VCD]
set scope [input SCOPE]
set min_annotated 95.0

# read the typical corner's libraries and the kit's LEF
if {[info exists ::env(LIBERTY)] && $::env(LIBERTY) ne ""} {
    set libraries $::env(LIBERTY)
} else {
    set lib_dir [input PLATFORM_DIR]/lib/NLDM
    set libraries {}
    foreach flavour {LVT RVT SLVT} {
        foreach {family date} {SEQ 220123.lib INVBUF 220122.lib.gz SIMPLE 211120.lib.gz AO 211120.lib.gz OA 211120.lib.gz} {
            lappend libraries $lib_dir/asap7sc7p5t_${family}_${flavour}_TT_nldm_$date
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
foreach file [concat $libraries $lefs [list $netlist $spef $sdc $vcd]] {
    if {![file readable $file]} {
        fail "cannot read $file"
    }
}
puts "idle_power: typical corner, [llength $libraries] Liberty files"
foreach library $libraries {
    read_liberty $library
}
foreach lef $lefs {
    read_lef $lef
}

# read the design with propagated clocks and the extracted wires
puts "idle_power: reading $netlist"
read_verilog $netlist
link_design ll_port
puts "idle_power: reading $sdc"
set clock_tree_built 1
read_sdc $sdc
# Drop the clocks that stand still in the window. The power report takes a
# clock network's activity from the clock's period, not from the VCD.
foreach name [expr {[info exists ::env(STOPPED_CLOCKS)] ? $::env(STOPPED_CLOCKS) : ""}] {
    puts "idle_power: $name stopped, its clock removed"
    delete_clock [get_clocks $name]
}
set_propagated_clock [all_clocks]
puts "idle_power: reading $spef"
read_spef $spef

# read the activity and refuse a file that misses the netlist's nets
puts "idle_power: reading $vcd under $scope"
read_vcd -scope $scope $vcd
sta::redirect_string_begin
report_activity_annotation
set annotation [sta::redirect_string_end]
puts [string trim $annotation]
if {![regexp -line {^\s*vcd\s+(\d+)} $annotation -> from_vcd] ||
    ![regexp -line {^\s*unannotated\s+(\d+)} $annotation -> unannotated]} {
    fail "cannot read the activity annotation report"
}
set others 0
foreach {line source count} [regexp -all -inline -line {^\s*(\w+)\s+(\d+)\s*$} $annotation] {
    if {$source ni {vcd unannotated}} {
        incr others $count
    }
}
set pins [expr {$from_vcd + $others + $unannotated}]
set share [expr {$pins ? 100.0 * ($pins - $unannotated) / $pins : 0.0}]
puts [format "idle_power: %.1f%% of %d pins annotated (limit %.0f%%)" $share $pins $min_annotated]
if {$share < $min_annotated} {
    fail [format "only %.1f%% of the pins have activity from %s" $share $vcd]
}

# report the power by group
sta::redirect_string_begin
report_power -digits 6
set report [sta::redirect_string_end]
puts [string trim $report]
foreach group {Sequential Combinational Clock Macro Pad Total} {
    if {![regexp -line "^$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $report -> internal switching leakage total]} {
        fail "no $group line in the power report"
    }
    dict set power $group $total
}
set cells [expr {[dict get $power Total] - [dict get $power Macro] - [dict get $power Pad]}]
puts [format "idle_power: standard-cell power %.6f mW (macros %.6f mW left out)" \
    [expr {$cells * 1e3}] [expr {[dict get $power Macro] * 1e3}]]
