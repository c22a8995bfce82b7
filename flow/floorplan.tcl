# Floorplan of ll_port

source [file dirname [info script]]/load.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# add up the synthesized cells and the macros
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {($cell_area + $macro_area) / $utilization}]
puts [format "Cells %.1f um2, macros %.1f um2, core %.1f um2 at %.0f%%" $cell_area $macro_area $core_area [expr {100 * $utilization}]]

# Size a die of 3:2 whose core, inside the margin, holds that area. The
# height is a whole number of rows, the width a whole number of sites.
set row_height 0.27
set site_width 0.054
set m $core_margin
set height [expr {(5 * $m + sqrt(25 * $m * $m - 6 * (4 * $m * $m - $core_area))) / 3}]
if {[info exists die_height]} {
    set height $die_height
}
set height [expr {round($height / $row_height) * $row_height}]
set width [expr {round($aspect_ratio * $height / $site_width) * $site_width}]
initialize_floorplan -site $site -die_area [list 0 0 $width $height] \
    -core_area [list $m $m [expr {$width - $m}] [expr {$height - $m}]]
source $platform/openRoad/make_tracks.tcl
puts [format "Die %.3f x %.3f um" $width $height]

# core edges
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# Find the macros of one master, in name order.
proc macros_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# Move a macro by whole steps of 0.144 um, keeping it on the tracks and in
# the core, until the ends of the rails beside it and of its supply pins lie
# clear of the M9 straps. A strap over such an end takes a via stack cut to
# part of its width, and the rules forbid most widths of the cut pieces.
proc clear_of_straps {x width} {
    set clearance $::strap_clearance
    set half_pitch [expr {$::strap_pitch / 2}]
    set reach [expr {$::strap_width / 2 + $clearance}]
    foreach step {0 -1 1 -2 2 -3 3 -4 4 -5 5 -6 6 -7 7 -8 8 -9 9 -10 10 -11 11 -12 12 -13 13 -14 14} {
        set moved [expr {$x + 0.144 * $step}]
        if {$moved < $::core_x0 || $moved + $width > $::core_x1} continue
        set clear 1
        foreach end [list [expr {$moved - $::macro_halo}] [expr {$moved + 0.048}] \
                [expr {$moved + $width - 0.048}] [expr {$moved + $width + $::macro_halo}]] {
            if {$end <= $::core_x0 || $end >= $::core_x1} continue
            set phase [expr {fmod($end - $::core_x0 - $::strap_offset, $half_pitch)}]
            if {$phase < 0} {
                set phase [expr {$phase + $half_pitch}]
            }
            if {$phase < $reach || $phase > $half_pitch - $reach} {
                set clear 0
            }
        }
        if {$clear} {
            return $moved
        }
    }
    error "no place near x = $x clears the straps"
}

# Place a macro near x y, with the edge that holds its pins where the M3 and
# M5 tracks cross the pins, and its pins on M4 tracks. Off the tracks the
# router cannot reach the dense M4 pins without spacing faults.
proc put_macro {inst x y orientation channel_side} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
    set pin_edge [expr {$orientation eq "MY" ? $x + $width : $x}]
    set offset [expr {$orientation eq "MY" ? 0.016 : 0.009}]
    set steps [expr {floor(($pin_edge - $offset) / 0.144)}]
    set snapped [expr {$offset + 0.144 * $steps}]
    if {$snapped < $pin_edge - 0.0005 && $orientation eq "MY" && $x <= $::core_x0} {
        set snapped [expr {$snapped + 0.144}]
    }
    set x [expr {$x + $snapped - $pin_edge}]
    set x [clear_of_straps $x $width]
    set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
    set y [expr {0.048 * ceil($y / 0.048 - 0.0001)}]
    if {$y + $height > $::core_y1} {
        set y [expr {$y - 0.048}]
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    lappend ::channels [list $inst $channel_side]
}
set channels {}

# Mirror the route table so that its pins face east, on the west edge above the south strip.
set route_table [macros_of fakeram_256x128]
set table_width [expr {[[$route_table getMaster] getWidth] / double($dbu)}]
put_macro $route_table $core_x0 [expr {$core_y0 + $south_strip_height}] MY east

# Line the ingress register files along the north edge east of the route
# table, mirrored too, each with a pin channel on its east side.
set x [expr {$core_x0 + $table_width + $pin_channel}]
foreach inst [macros_of fakeregfile_128x64] {
    set master [$inst getMaster]
    set y [expr {$core_y1 - [$master getHeight] / double($dbu)}]
    put_macro $inst $x $y MY east
    set x [expr {$x + [$master getWidth] / double($dbu) + $pin_channel}]
}

# Stand the replay macros on the east edge in two columns of two, pins
# facing west, with the pin channel of the east column between them.
set replay [macros_of fakeram_256x64]
set master [[lindex $replay 0] getMaster]
set replay_width [expr {[$master getWidth] / double($dbu)}]
set replay_height [expr {[$master getHeight] / double($dbu)}]
set columns [list [expr {$core_x1 - 2 * $replay_width - $pin_channel}] [expr {$core_x1 - $replay_width}]]
foreach inst $replay position {0 1 2 3} {
    set x [lindex $columns [expr {$position / 2}]]
    set y [expr {$core_y0 + $south_strip_height + ($position % 2) * ($replay_height + $stack_gap)}]
    put_macro $inst $x $y R0 west
}

# Keep cells out of each halo, and keep the placer from filling the pin
# channels, which repair may still use for buffers.
set halo [expr {round($macro_halo * $dbu)}]
set channel [expr {round($pin_channel * $dbu)}]
foreach entry $channels {
    lassign $entry inst side
    set box [$inst getBBox]
    odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
    if {$side eq "east"} {
        set x0 [$box xMax]
        set x1 [expr {[$box xMax] + $channel}]
    } else {
        set x0 [expr {[$box xMin] - $channel}]
        set x1 [$box xMin]
    }
    [odb::dbBlockage_create $block $x0 [$box yMin] $x1 [$box yMax]] setSoft
}

# Keep M5 off the strip over each macro's pin edge. The router must then
# leave the dense M4 pins on M4 into the channel: a via at a pin sits
# within spacing of the supply pins beside it.
set m5 [[$block getTech] findLayer M5]
set strip [expr {round(0.3 * $dbu)}]
foreach entry $channels {
    lassign $entry inst side
    set box [$inst getBBox]
    if {$side eq "east"} {
        odb::dbObstruction_create $block $m5 [expr {[$box xMax] - $strip}] [$box yMin] [$box xMax] [$box yMax]
    } else {
        odb::dbObstruction_create $block $m5 [$box xMin] [$box yMin] [expr {[$box xMin] + $strip}] [$box yMax]
    }
}

# tap cells, with the rows cut round the macros
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Name the ports that match the patterns.
proc port_names {patterns} {
    lmap port [get_ports $patterns] { get_name $port }
}

# Keep the pins of a given DEF exactly, shape for shape, for a level that
# integration takes with an abstract it already holds.
proc copy_pins {def_file} {
    set block [ord::get_db_block]
    set tech [$block getTech]
    set handle [open $def_file]
    set text [read $handle]
    close $handle
    set start [string first "\nPINS " $text]
    set end [string first "\nEND PINS" $text]
    if {$start < 0 || $end < 0} {
        error "copy_pins: no PINS section in $def_file"
    }
    if {![regexp {UNITS DISTANCE MICRONS (\d+)} $text -> def_units]} {
        error "copy_pins: no units in $def_file"
    }
    set scale [expr {[$block getDbUnitsPerMicron] / double($def_units)}]
    set copied 0
    foreach entry [split [string range $text $start $end] ";"] {
        if {![regexp {^\s*-\s+(\S+)\s+\+\s+NET} $entry -> name] || [string match "*+ SPECIAL*" $entry]} continue
        set pattern {\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\).*\+\s+PLACED\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+N\s*$}
        if {![regexp $pattern $entry -> layer x0 y0 x1 y1 x y]} {
            error "copy_pins: pin $name in $def_file is not one placed shape facing north"
        }
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} {
            error "copy_pins: pin $name of $def_file is no port of the design"
        }
        set bpin [odb::dbBPin_create $bterm]
        set box [lmap value [list [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]] {
            expr {round($value * $scale)}
        }]
        odb::dbBox_create $bpin [$tech findLayer $layer] {*}$box
        $bpin setPlacementStatus PLACED
        incr copied
    }
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        if {[llength [$bterm getBPins]] == 0} {
            error "copy_pins: port [$bterm getName] has no pin in $def_file"
        }
    }
    puts "copy_pins: $copied pins from $def_file"
}
# The release's pin plan, for the placer
proc plan_pins {} {
    global core_x0 core_x1 pin_layer_hor pin_layer_ver
    # Give each lane the quarter of the south edge over its slice, transmit
    # clock and reset between lanes 1 and 2.
    set quarter [expr {($core_x1 - $core_x0) / 4}]
    foreach lane {0 1 2 3} {
        set west [expr {$core_x0 + $lane * $quarter + 1.0}]
        set middle [expr {$west + $quarter / 2 - 1.0}]
        set east [expr {$west + $quarter - 2.0}]
        set receive [port_names [list rx_lclk$lane rst_rx${lane}_n rx${lane}_*]]
        set transmit [port_names tx${lane}_*]
        if {$lane == 1} {
            set east [expr {$east - 2.0}]
        } elseif {$lane == 2} {
            set west [expr {$west + 2.0}]
        }
        set_io_pin_constraint -pin_names $receive -region bottom:$west-$middle
        set_io_pin_constraint -pin_names $transmit -region bottom:$middle-$east
    }
    set centre [expr {($core_x0 + $core_x1) / 2}]
    set_io_pin_constraint -pin_names {tx_clk rst_tx_n} -region bottom:[expr {$centre - 2.0}]-[expr {$centre + 2.0}]

    # north edge: ingress links west, egress links east, port control between
    set north_west [expr {$core_x0 + 0.44 * ($core_x1 - $core_x0)}]
    set north_east [expr {$core_x0 + 0.56 * ($core_x1 - $core_x0)}]
    set_io_pin_constraint -pin_names [port_names ig_*] -region top:$core_x0-$north_west
    set_io_pin_constraint -pin_names [port_names {xb_* core_clk rst_core_n pm_* cfg_*}] -region top:$north_west-$north_east
    set_io_pin_constraint -pin_names [port_names eg_*] -region top:$north_east-$core_x1

    # scan ports on the west edge
    set_io_pin_constraint -pin_names [port_names scan_*] -region left:*

    place_pins -hor_layers $pin_layer_hor -ver_layers $pin_layer_ver
}

if {[info exists ::env(PIN_DEF)]} {
    copy_pins $::env(PIN_DEF)
} else {
    plan_pins
}

save_stage 2_1_floorplan
