# Power grid of ll_port

source [file dirname [info script]]/load.tcl

# supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Run the rails on M1 and M2 along the rows and join them by via stacks to
# the M9 straps across the rows. M8 straps along the rows join the M9
# straps into a mesh, so that current spreads between the straps under the
# chip's bumps and the others. The rails join M9 only, since a stack into
# an M8 strap laid over rails would run along the whole rail. Where an M8
# strap of the other net lies over a rail, that rail's stack is left out.
# The M9 straps are the supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_ring -grid core -layers {M8 M9} -widths [list $ring_width $ring_width] \
    -spacings [list $ring_spacing $ring_spacing] -core_offsets [list $ring_offset $ring_offset]
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M9 -width $strap_width -pitch $strap_pitch -offset $strap_offset \
    -extend_to_core_ring

# Space the cuts so that the stacks and the ring's arrays keep the via rules.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Lay the M8 straps as a grid of their own, joined to the M9 straps only.
# In the core grid they would stand between the rails and M9, and the grid
# generator would then try to fill the spaces between them with more straps.
define_pdn_grid -name mesh -voltage_domains CORE
add_pdn_stripe -grid mesh -layer M8 -width $cross_strap_width -pitch $cross_strap_pitch \
    -spacing [expr {$cross_strap_pitch / 2 - $cross_strap_width}] -offset $cross_strap_offset -extend_to_core_ring
add_pdn_connect -grid mesh -layers {M8 M9} -cut_pitch {0.114 0.114}

# Reach the macros' M4 supply pins from the M9 straps over them, and run
# the M8 straps on over each macro in line with those beside it. The
# generator keeps the other grids off a macro and its halo, and lays a macro
# grid's straps from the macro's lower edge. With no halo here and no
# trimming, the straps of the two grids meet at the macro's edge.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_bottom [expr {[[$block getCoreArea] yMin] / double($dbu)}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set bottom [expr {[[$inst getBBox] yMin] / double($dbu)}]
    set offset [expr {fmod($core_bottom + $cross_strap_offset - $bottom, $cross_strap_pitch)}]
    if {$offset < 0} {
        set offset [expr {$offset + $cross_strap_pitch}]
    }
    define_pdn_grid -name memory_$name -macro -instances [list [string map {. \\.} $name]] -voltage_domains CORE \
        -halo {0 0 0 0}
    add_pdn_stripe -grid memory_$name -layer M8 -width $cross_strap_width -pitch $cross_strap_pitch \
        -spacing [expr {$cross_strap_pitch / 2 - $cross_strap_width}] -offset $offset
    add_pdn_connect -grid memory_$name -layers {M4 M9} -cut_pitch {0.078 0.078}
    add_pdn_connect -grid memory_$name -layers {M8 M9} -cut_pitch {0.114 0.114}
}

pdngen -skip_trim -failed_via_report $reports/pdn_failed_vias.rpt

# Join the M8 straps across the gaps that the grids leave at the macros'
# edges, then take out every via stack whose M8 piece the M8 straps of the
# other net cross or come within spacing of. The generator lays them, over
# the macros' supply pins, and reports the shorts.
set m8 [[$block getTech] findLayer M8]
set bridge_limit [expr {round(3.0 * $dbu)}]
set clearance [expr {round(0.12 * $dbu)}]
set straps {}
foreach name {VDD VSS} {
    set net [$block findNet $name]
    set bands {}
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia] || [$sbox getTechLayer] ne $m8} continue
            dict lappend bands [list [$sbox yMin] [$sbox yMax]] [list [$sbox xMin] [$sbox xMax]]
        }
    }
    set swire [lindex [$net getSWires] 0]
    set bridges 0
    dict for {band spans} $bands {
        lassign $band y0 y1
        set spans [lsort -integer -index 0 $spans]
        for {set i 1} {$i < [llength $spans]} {incr i} {
            set left [lindex $spans [expr {$i - 1}] 1]
            set right [lindex $spans $i 0]
            if {$right > $left && $right - $left <= $bridge_limit} {
                odb::dbSBox_create $swire $m8 $left $y0 $right $y1 STRIPE
                incr bridges
            }
        }
    }
    dict set straps $name $bands
    puts "$name: $bridges gaps in the M8 straps bridged"
}
foreach {name other} {VDD VSS VSS VDD} {
    set blocked {}
    set net [$block findNet $name]
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia]} continue
            set via [$sbox getBlockVia]
            if {$via eq "NULL"} continue
            lassign [$sbox getViaXY] x y
            foreach box [$via getBoxes] {
                if {[$box getTechLayer] ne $m8} continue
                set y0 [expr {$y + [$box yMin] - $clearance}]
                set y1 [expr {$y + [$box yMax] + $clearance}]
                set x0 [expr {$x + [$box xMin] - $clearance}]
                set x1 [expr {$x + [$box xMax] + $clearance}]
                dict for {band spans} [dict get $straps $other] {
                    lassign $band b0 b1
                    if {$b1 <= $y0 || $b0 >= $y1} continue
                    foreach span $spans {
                        if {[lindex $span 1] > $x0 && [lindex $span 0] < $x1} {
                            dict lappend blocked $x $y
                        }
                    }
                }
            }
        }
    }
    # The vias of one stack, and the short pieces of metal that join them,
    # share its x but not always its y.
    set reach [expr {round(0.1 * $dbu)}]
    set piece [expr {round(0.7 * $dbu)}]
    set removed 0
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                lassign [$sbox getViaXY] x y
            } elseif {[$sbox getDX] <= $piece && [$sbox getDY] <= $piece} {
                set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
                set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
            } else {
                continue
            }
            if {![dict exists $blocked $x]} continue
            foreach stack_y [dict get $blocked $x] {
                if {abs($y - $stack_y) <= $reach} {
                    odb::dbSBox_destroy $sbox
                    incr removed
                    break
                }
            }
        }
    }
    puts "$name: via stacks under $other straps removed ($removed vias and pieces)"
}

# Keep one via between M8 and M9 at each crossing. Where an M8 strap lies
# over a rail of its net, the rail's stack ends in a via of its own at the
# same place, and the cuts of the two break the cut spacing.
foreach name {VDD VSS} {
    set crossings {}
    foreach swire [[$block findNet $name] getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia]} continue
            set via [$sbox getBlockVia]
            if {$via eq "NULL" || [$via getBottomLayer] ne $m8} continue
            set area 0
            foreach box [$via getBoxes] {
                if {[$box getTechLayer] eq $m8} {
                    set area [expr {$area + ([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
                }
            }
            dict lappend crossings [$sbox getViaXY] [list $area $sbox]
        }
    }
    set removed 0
    dict for {place vias} $crossings {
        foreach entry [lrange [lsort -integer -decreasing -index 0 $vias] 1 end] {
            odb::dbSBox_destroy [lindex $entry 1]
            incr removed
        }
    }
    puts "$name: $removed doubled vias between M8 and M9 removed"
}

# Stop on stack pieces that the rules forbid.
source [file dirname [info script]]/check_grid.tcl
set faults [grid_width_faults]
foreach fault [lrange $faults 0 9] {
    puts "forbidden width: $fault"
}
if {[llength $faults]} {
    error "[llength $faults] via-stack pieces of the grid have a forbidden width"
}

# every supply shape must reach the straps
foreach net {VDD VSS} {
    if {![check_power_grid -net $net]} {
        error "the $net grid is not connected"
    }
}

save_stage 2_2_pdn
