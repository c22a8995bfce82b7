# Clock arrivals of the routed ll_port for its hand-off constraints

source [file dirname [info script]]/handoff_read.tcl

# Read the extracted wires, then the mode's constraints, as sign-off does,
# but leave the clock ports undriven. The chip's tree drives them, and
# the timing models count from the clock pin.
rename set_driving_cell ::set_driving_cell_of_mode
proc set_driving_cell {args} {
    set data [lmap port [all_inputs -no_clocks] { get_full_name $port }]
    set kept {}
    foreach port [lindex $args end] {
        if {[get_full_name $port] in $data} {
            lappend kept $port
        }
    }
    ::set_driving_cell_of_mode {*}[lrange $args 0 end-1] $kept
}

# Leave scan_en free as well. With scan_en held high, this timer disables
# each clock gate's unconditional CLK to GCLK arc, which alone carries the
# rising edge, so the registers behind the gates would drop out of the
# mean arrival. Sign-off passes the edge through the held-open gates.
rename set_case_analysis ::set_case_analysis_of_mode
proc set_case_analysis {value objects} {
    if {[llength $objects] == 1 && [get_full_name [lindex $objects 0]] eq "scan_en"} {
        puts "arrivals: scan_en left free, case analysis $value not applied"
        return
    }
    ::set_case_analysis_of_mode $value $objects
}
read_spef $::env(SPEF)
read_sdc $::env(MODE_SDC)
rename set_driving_cell {}
rename ::set_driving_cell_of_mode set_driving_cell
rename set_case_analysis {}
rename ::set_case_analysis_of_mode set_case_analysis
set out [open $::env(ARRIVALS) w]

# find the register that the port budgets count from
set words [at_mean_arrival core_clk]
if {[lindex $words 2] ne "-reference_pin"} {
    error "no reference register for core_clk: $words"
}
set pin [lindex $words 3]
puts $out [format "reference core_clk %s %.3f %.3f" [get_full_name $pin] \
    [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
puts $out [format "mean core_clk %.3f" [mean_clock_arrival core_clk]]

# Write each clock gate's clock and its arrival at the gate output, rise
# and fall, as latencies. The fall edge is at half the period.
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
foreach gate $gates {
    set name [get_full_name $gate]
    set clocks [get_property [get_pins $name/CLK] clocks]
    if {[llength $clocks] != 1} {
        error "clock gate $name has [llength $clocks] clocks at its input"
    }
    set fall_edge [expr {[get_property $clocks period] / 2.0}]
    set output [get_pins $name/GCLK]
    set values [list [get_property $output arrival_min_rise] [get_property $output arrival_max_rise] \
        [expr {[get_property $output arrival_min_fall] - $fall_edge}] \
        [expr {[get_property $output arrival_max_fall] - $fall_edge}]]
    foreach value $values {
        if {![string is double -strict $value] || abs($value) > 1e6} {
            error "no clock arrival at $name/GCLK: $values"
        }
    }
    set source [get_full_name [get_property $clocks sources]]
    puts $out [format "gate %s %s %s %.3f %.3f %.3f %.3f" $name [get_full_name $clocks] $source {*}$values]
}
puts "arrivals: [llength $gates] clock gates measured"

# list the clocks, for the hand-off constraints
foreach clock [all_clocks] {
    puts $out "clock [get_full_name $clock]"
}
close $out
puts "arrivals written to $::env(ARRIVALS)"
