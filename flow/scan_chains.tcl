# Scan chains of ll_port

source [file dirname [info script]]/load.tcl
set block [ord::get_db_block]

# Place once, so that the chains can follow the cells.
global_placement -density $place_density

# Find the clock port behind a pin, through buffers, inverters and clock gates.
proc clock_port {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set cell [$driver getInst]
        set input [$cell findITerm CLK]
        if {$input eq "NULL"} {
            set input [$cell findITerm A]
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# Sort cells along a serpentine over bands of rows, for short links.
proc serpentine {cells band} {
    set keyed {}
    foreach inst $cells {
        lassign [$inst getLocation] x y
        set row [expr {int($y / $band)}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $inst]
    }
    lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

# gather the scan flip-flops by clock domain
set domains {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    dict lappend domains [clock_port [$inst findITerm CLK]] $inst
}
set band [expr {round(10.0 * [$block getDbUnitsPerMicron])}]

# One chain for each lane clock and one for tx_clk.
set chains {}
foreach {clock chain} $lane_chains {
    dict set chains $chain [list $clock [serpentine [dict get $domains $clock] $band]]
}

# Cut the core into columns of equal count, one chain each.
set core [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} [dict get $domains core_clk]]
set count [llength $core_chains]
foreach chain $core_chains index [lsearch -all $core_chains *] {
    set first [expr {$index * [llength $core] / $count}]
    set last [expr {($index + 1) * [llength $core] / $count - 1}]
    dict set chains $chain [list core_clk [serpentine [lrange $core $first $last] $band]]
}

# Every scan flip-flop must be on a chain of its own clock.
set placed 0
dict for {chain entry} $chains {
    incr placed [llength [lindex $entry 1]]
}
set total [tcl::mathop::+ {*}[lmap {clock cells} $domains { llength $cells }]]
if {$placed != $total} {
    error "scan chains hold $placed of $total scan flip-flops; clocks found: [dict keys $domains]"
}

# Find the net on a pin, making one if it has none.
proc pin_net {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

# Stitch each chain from scan_in to scan_out. The flip-flops have only an
# inverting output, so every link inverts.
set report [open $reports/scan_chains.rpt w]
set order [open $results/scan_chains.txt w]
puts $report [format "%-6s %-10s %7s  %s" chain clock length "first, last"]
dict for {chain entry} [lsort -stride 2 -integer -index 0 $chains] {
    lassign $entry clock cells
    set input [$block findBTerm "scan_in\[$chain\]"]
    set net [$input getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block scan_in_$chain]
        $input connect $net
    }
    set position 0
    foreach inst $cells {
        [$inst findITerm SI] connect $net
        set net [pin_net [$inst findITerm QN] scan_link_${chain}_$position]
        puts $order "$chain $clock $position [$inst getName]"
        incr position
    }

    # Hand scan_out from its constant driver to the last link.
    set output [$block findBTerm "scan_out\[$chain\]"]
    set old [$output getNet]
    $output disconnect
    $output connect $net
    if {$old ne "NULL" && ![llength [$old getBTerms]]} {
        set drivers {}
        set loads 0
        foreach iterm [$old getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            } else {
                lappend drivers [$iterm getInst]
            }
        }
        if {!$loads} {
            foreach inst $drivers {
                odb::dbInst_destroy $inst
            }
            odb::dbNet_destroy $old
        }
    }
    puts $report [format "%-6d %-10s %7d  %s, %s" $chain $clock [llength $cells] \
        [[lindex $cells 0] getName] [[lindex $cells end] getName]]
}
close $order
close $report

save_stage 3_1_scan_chains
