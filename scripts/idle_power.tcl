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

# Write every instance's power, with its kind, its clock, the nets that it
# drives and whether it drives a memory pin, for the breakdown by unit and
# clock domain. A memory pin's load comes from the memory's typical-only view.
if {![info exists ::env(INSTANCE_FILE)] || $::env(INSTANCE_FILE) eq ""} {
    exit 0
}
set instance_file $::env(INSTANCE_FILE)
puts "idle_power: gathering the instances"
set memories [get_cells -quiet -filter "ref_name =~ fake*" *]
set memory_drivers {}
foreach memory $memories {
    foreach pin [get_pins -of_objects $memory -filter "direction == input"] {
        set net [get_nets -quiet -of_objects $pin]
        if {![llength $net] || $net eq "NULL"} continue
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
            dict set memory_drivers [get_full_name [get_cells -of_objects $driver]] 1
        }
    }
}

# clocks at register clock pins and on the clock network
set register_clocks {}
foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    set instance [string range $name 0 [expr {[string last / $name] - 1}]]
    foreach clock [get_property $pin clocks] {
        dict lappend register_clocks $instance [get_name $clock]
    }
}
set network_clocks {}
set outputs {}
foreach pin [get_pins -of_objects [get_cells *] -filter "direction == output"] {
    set name [get_full_name $pin]
    set instance [string range $name 0 [expr {[string last / $name] - 1}]]
    foreach clock [get_property $pin clocks] {
        dict lappend network_clocks $instance [get_name $clock]
    }
    # An output left open has the net NULL.
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] && $net ne "NULL"} {
        dict lappend outputs $instance [get_full_name $net]
    }
}

# write one row for each instance
set scene [sta::cmd_scene]
set out [open $instance_file w]
puts $out [join {instance cell kind clocks drives_memory outputs internal_w switching_w leakage_w total_w} \t]
set count 0
foreach inst [get_cells *] {
    set name [get_full_name $inst]
    set cell [get_property $inst ref_name]
    if {[string match fake* $cell]} {
        set kind memory
        set clocks [expr {[dict exists $register_clocks $name] ? [dict get $register_clocks $name] : {}}]
    } elseif {[dict exists $network_clocks $name]} {
        set kind clock
        set clocks [dict get $network_clocks $name]
    } elseif {[dict exists $register_clocks $name]} {
        set kind register
        set clocks [dict get $register_clocks $name]
    } elseif {[dict exists $outputs $name]} {
        set kind logic
        set clocks {}
    } else {
        set kind open
        set clocks {}
    }
    set clocks [lsort -unique $clocks]
    set driven [expr {[dict exists $outputs $name] ? [dict get $outputs $name] : {}}]
    lassign [sta::instance_power $inst $scene] internal switching leakage total
    puts $out [join [list $name $cell $kind [join $clocks ,] [dict exists $memory_drivers $name] [join $driven " "] \
        $internal $switching $leakage $total] \t]
    incr count
}
close $out
puts "idle_power: $count instances written to $instance_file"
