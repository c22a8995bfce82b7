# Settling time of each synchronizer, from its first flip-flop to its second,
# on a routed ll_port at the slow corner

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

# wires first, then the constraints after the tree, as sign-off reads them
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# The worst path from each first stage ends at its second stage. Its slack,
# after the setup uncertainty, is the time that a metastable first stage has
# to settle. Report every bit, then the least of each synchronizer.
set out [open $::env(SETTLE) w]
puts $out "# synchronizer bit, capture clock, period ps, second stage, settling ps (slack at SS with OCV after the setup uncertainty)"
set least {}
set count 0
set stages {}
foreach object [all_registers -cells] {
    set name [get_full_name $object]
    if {[string match *.stage1* $name]} {
        lappend stages [list $name $object]
    }
}
foreach entry [lsort -index 0 $stages] {
    lassign $entry cell object
    set paths [find_timing_paths -from $object -path_delay max -group_path_count 1]
    if {[llength $paths] == 0} {
        error "sync_settle: no timed path from $cell"
    }
    set path [lindex $paths 0]
    set end [get_full_name [get_property [get_property $path endpoint] instance]]
    set clock [get_name [get_property $path endpoint_clock]]
    set period [get_property [get_clocks $clock] period]
    set slack [get_property $path slack]
    puts $out [format "%-48s %-9s %7.1f %-48s %7.1f" $cell $clock $period $end $slack]
    regsub -all {\[[0-9]+\]} $cell {} group
    regsub {\$.*$} $group {} group
    if {![dict exists $least $group] || $slack < [lindex [dict get $least $group] 1]} {
        dict set least $group [list $clock $slack $period]
    }
    incr count
}
puts $out ""
puts $out "# least settling time of each synchronizer"
dict for {group entry} $least {
    lassign $entry clock slack period
    puts $out [format "%-40s %-9s %7.1f %7.1f" $group $clock $period $slack]
}
close $out
puts "sync_settle: $count first stages in [dict size $least] synchronizers"
