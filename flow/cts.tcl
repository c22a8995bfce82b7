# Clock trees of ll_port

source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/report.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Take the memories' clock pins off the tree builder, which would give them a
# macro tree of their own clocked well before the registers.
set memory_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isClocked] || [[$iterm getMTerm] getName] in {clk rclk wclk}} {
            lappend memory_clocks $iterm [$iterm getNet]
            $iterm disconnect
        }
    }
}

# Build every tree from its clock pin. The core tree's first level runs from
# the north centre to the middle of its registers, and its branches start
# there, the coarse clock gates among them. The builder balances the gated
# branches against the free ones only when it builds them in one run.
set_cts_config -buf_list $clock_buffers -root_buf $clock_root_cell
clock_tree_synthesis -max_skew $clock_skew -apply_ndr none

# Hang each memory's clock pins, behind a buffer of their own at the pins,
# on the branch of the core tree that comes latest while the pins, by an
# estimate of the buffer and the wire, stay before the mean arrival at the
# registers. Then pad the way with buffers until they come within reach.
estimate_parasitics -placement
set arrivals {}
foreach pin [all_registers -clock core_clk -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne ""} {
        lappend arrivals $arrival
    }
}
set target [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set branches {}
foreach inst [$block getInsts] {
    if {[string match clkbuf_*core_clk* [$inst getName]]} {
        lappend branches $inst [get_property [get_pins [$inst getName]/Y] arrival_max_rise]
    }
}
set memories {}
foreach {iterm net} $memory_clocks {
    dict lappend memories [[$iterm getInst] getName] $iterm
}
dict for {name iterms} $memories {
    lassign [[lindex $iterms 0] getAvgXY] ok x y
    set best ""
    set latest -inf
    foreach {inst arrival} $branches {
        lassign [$inst getLocation] bx by
        set distance [expr {(abs($bx - $x) + abs($by - $y)) / double($dbu)}]
        set estimate [expr {$arrival + $memory_clock_buffer_delay + $memory_clock_wire_delay * $distance}]
        if {$estimate <= $target && $estimate > $latest} {
            set best $inst
            set latest $estimate
        }
    }
    foreach iterm $iterms {
        $iterm connect [[$best findITerm Y] getNet]
    }
    set pins [lmap iterm $iterms { get_pins $name/[[$iterm getMTerm] getName] }]
    set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    set buffer [insert_buffer -buffer_cell $memory_clock_buffer -buffer_name ${name}_clock \
        -net_name ${name}_clock -load_pins $pins -location $location]
    for {set step 0} {$step < 16} {incr step} {
        estimate_parasitics -placement
        if {[get_property [lindex $pins 0] arrival_max_rise] >= $target - $memory_clock_tolerance} break
        set buffer [insert_buffer -buffer_cell $memory_clock_buffer -buffer_name ${name}_clock \
            -net_name ${name}_clock -load_pins [get_pins [get_name $buffer]/A] -location $location]
    }
    puts [format "%s clock at %.1f ps, registers at %.1f" $name [get_property [lindex $pins 0] arrival_max_rise] $target]
}
detailed_placement

# even out the tree, the memories' pins included
balance_clock_tree $clock_skew

# Route the upper clock nets on M5 to M7 at double spacing. The kit allows
# no double width there: its rules forbid even multiples of the minimum
# width, and the router's width table offers five times the minimum next.
create_ndr -name clock_double -spacing {M5:M7 *2}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set registers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [$iterm isClocked]} {
            incr registers
        }
    }
    if {!$registers} {
        assign_ndr -ndr clock_double -net [$net getName]
    }
}

# Time behind the tree: propagated clocks and port budgets from the mean
# arrival. Repair setup at the slow corner, then hold at the fast one.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_connect

save_stage 4_cts
estimate_parasitics -placement
report_stage 4_cts
report_clock_skew -setup -corner slow -digits 1 >> $reports/4_cts.rpt
report_clock_skew -hold -corner fast -digits 1 >> $reports/4_cts.rpt
