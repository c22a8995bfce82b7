# Clock skew and insertion delay of ll_port

proc fail {message} {
    puts "clock_report: FAIL $message"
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
set corner [input CORNER]
set max_insertion 350.0
set max_skew 80.0
set target_insertion 300.0
set target_skew 60.0
set domains {rx_lclk0 rx_lclk1 rx_lclk2 rx_lclk3 core_clk tx_clk}

# pick the corner's libraries
set corner_tags {slow SS fast FF typical TT}
if {![dict exists $corner_tags $corner]} {
    fail "unknown corner $corner"
}
set tag [dict get $corner_tags $corner]
if {[info exists ::env(LIBERTY)] && $::env(LIBERTY) ne ""} {
    set libraries $::env(LIBERTY)
} else {
    set lib_dir [input PLATFORM_DIR]/lib/NLDM
    set libraries {}
    foreach flavour {LVT RVT SLVT} {
        foreach {family date} {SEQ 220123.lib INVBUF 220122.lib.gz SIMPLE 211120.lib.gz AO 211120.lib.gz OA 211120.lib.gz} {
            lappend libraries $lib_dir/asap7sc7p5t_${family}_${flavour}_${tag}_nldm_$date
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

# read the design
puts "clock_report: corner $corner, [llength $libraries] Liberty files"
foreach library $libraries {
    read_liberty $library
}
foreach lef $lefs {
    read_lef $lef
}
puts "clock_report: reading $netlist"
read_verilog $netlist
link_design ll_port
puts "clock_report: reading $sdc"
set clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
puts "clock_report: reading $spef"
read_spef $spef

# Refuse a SPEF that leaves a clock net without parasitics.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [split [sta::redirect_string_end] "\n"]
if {![regexp {Found (\d+) unannotated drivers} [join $annotation] -> unannotated]} {
    fail "cannot read the parasitic annotation report: [lindex $annotation 0]"
}
regexp {Found (\d+) partially unannotated drivers} [join $annotation] -> partial
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set bare_clocks 0
foreach line [lrange $annotation 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set driver [get_pins -quiet $name]
    if {[llength $driver]} {
        set on_clock [llength [get_property [lindex $driver 0] clocks]]
    } elseif {[llength [get_ports -quiet $name]]} {
        set on_clock [expr {$name in $clock_ports}]
    } else {
        fail "cannot find the unannotated driver $name"
    }
    if {$on_clock} {
        puts "clock_report: clock net without parasitics at $name"
        incr bare_clocks
    }
}
puts "clock_report: $unannotated drivers without parasitics, [expr {[info exists partial] ? $partial : 0}] partly, $bare_clocks of them on clock nets"
if {$bare_clocks} {
    fail "$bare_clocks clock nets have no parasitics in $spef"
}

# gather the sinks of every clock
# Register clock pins include the memories' clock pins. Clock gates are
# sinks of the tree builder too, but sit early in the tree by design, so
# they count for insertion and are listed apart from the skew.
set sinks {}
foreach pin [all_registers -clock_pins] {
    set inst [get_cells -of_objects $pin]
    set kind [expr {[string match *_ASAP7_75t_* [get_property $inst ref_name]] ? "flop" : "macro"}]
    lappend sinks $pin $kind
}
foreach inst [get_cells -quiet -filter "is_clock_gate == 1" *] {
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
        if {[get_property $pin is_clock]} {
            lappend sinks $pin gate
        }
    }
}
puts "clock_report: [expr {[llength $sinks] / 2}] sinks"

set unclocked {}
set arrivals {}
foreach {pin kind} $sinks {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 0} {
        lappend unclocked [get_full_name $pin]
        continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
        fail "no arrival at [get_full_name $pin]"
    }
    foreach clock $clocks {
        dict lappend arrivals [get_name $clock] [list $arrival $kind [get_full_name $pin]]
    }
}

# report each domain
set failures {}
set figures {}
puts ""
puts [format "%-10s %6s %6s %5s %6s %9s %9s %9s %9s" domain sinks flops gates macros "early ps" "late ps" "skew ps" "gates ps"]
foreach domain $domains {
    if {![dict exists $arrivals $domain]} {
        lappend failures "$domain has no sinks"
        puts [format "%-10s %6s" $domain none]
        continue
    }
    set counts {flop 0 gate 0 macro 0}
    set leaves {}
    set gates {}
    foreach entry [dict get $arrivals $domain] {
        lassign $entry arrival kind name
        dict incr counts $kind
        if {$kind eq "gate"} {
            lappend gates $entry
        } else {
            lappend leaves $entry
        }
    }
    if {![llength $leaves]} {
        lappend failures "$domain has clock gates but no registers"
        continue
    }
    set leaves [lsort -real -index 0 $leaves]
    set early [lindex $leaves 0]
    set late [lindex $leaves end]
    set skew [expr {[lindex $late 0] - [lindex $early 0]}]
    set insertion [lindex $late 0]
    set gate_range -
    if {[llength $gates]} {
        set gates [lsort -real -index 0 $gates]
        set gate_range [format "%.0f-%.0f" [lindex $gates 0 0] [lindex $gates end 0]]
        set insertion [expr {max($insertion, [lindex $gates end 0])}]
    }
    puts [format "%-10s %6d %6d %5d %6d %9.1f %9.1f %9.1f %9s" $domain [expr {[llength $leaves] + [llength $gates]}] \
        [dict get $counts flop] [dict get $counts gate] [dict get $counts macro] \
        [lindex $early 0] $insertion $skew $gate_range]
    puts "           earliest [lindex $early 2]"
    puts "           latest   [lindex $late 2]"
    foreach kind {flop macro} {
        set group [lsearch -all -inline -index 1 $leaves $kind]
        if {[llength $group]} {
            puts [format "           %-6s %.1f to %.1f ps" ${kind}s [lindex $group 0 0] [lindex $group end 0]]
        }
    }
    dict set figures $domain [list $insertion $skew]
    if {$insertion > $max_insertion} {
        lappend failures [format "%s insertion %.1f ps over %.0f" $domain $insertion $max_insertion]
    }
    if {$skew > $max_skew} {
        lappend failures [format "%s skew %.1f ps over %.0f" $domain $skew $max_skew]
    }
}
foreach domain [dict keys $arrivals] {
    if {$domain ni $domains} {
        puts "clock_report: note: clock $domain is not a functional domain and is not judged"
    }
}
if {[llength $unclocked]} {
    lappend failures "[llength $unclocked] sinks without a clock, such as [lindex $unclocked 0]"
}

# judge the worst domain
set worst_insertion 0.0
set worst_skew 0.0
dict for {domain figure} $figures {
    lassign $figure insertion skew
    set worst_insertion [expr {max($worst_insertion, $insertion)}]
    set worst_skew [expr {max($worst_skew, $skew)}]
}
puts ""
puts [format "clock_report: targets %.0f ps insertion and %.0f ps skew" $target_insertion $target_skew]
foreach failure $failures {
    puts "clock_report: $failure"
}
set summary [format "corner %s, insertion %.1f ps (limit %.0f), skew %.1f ps (limit %.0f)" \
    $corner $worst_insertion $max_insertion $worst_skew $max_skew]
if {[llength $failures]} {
    fail $summary
}
puts "clock_report: PASS $summary"
