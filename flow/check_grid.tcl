# Grid shape widths

# Find the via-stack pieces of the supply nets that are short along their
# layer's direction and whose width across it is an even multiple of the
# layer's minimum width, which the kit's rules forbid below 20 times that
# width. A stack is cut so where a strap covers only part of a rail's or a
# macro pin's end. M4 is left out, because its pieces on the macros merge
# with the pins into long shapes.
proc grid_width_faults {} {
    set block [ord::get_db_block]
    set tech [$block getTech]
    set dbu [$block getDbUnitsPerMicron]
    set faults {}
    foreach name {VDD VSS} {
        foreach swire [[$block findNet $name] getSWires] {
            foreach sbox [$swire getWires] {
                if {![$sbox isVia]} continue
                set via [$sbox getBlockVia]
                if {$via eq "NULL"} continue
                lassign [$sbox getViaXY] x y
                foreach box [$via getBoxes] {
                    set layer [$box getTechLayer]
                    set layer_name [$layer getName]
                    if {$layer_name ni {M5 M6 M7}} continue
                    set width [expr {[$box xMax] - [$box xMin]}]
                    set height [expr {[$box yMax] - [$box yMin]}]
                    if {[$layer getDirection] eq "VERTICAL"} {
                        lassign [list $width $height] across along
                    } else {
                        lassign [list $height $width] across along
                    }
                    set minimum [$layer getWidth]
                    set limit [expr {20 * $minimum}]
                    if {$across % (2 * $minimum) == 0 && $across <= $limit && $along <= $limit} {
                        lappend faults [format "%s %s %.3f um at (%.3f, %.3f)" $name $layer_name \
                            [expr {$across / double($dbu)}] [expr {($x + [$box xMin]) / double($dbu)}] \
                            [expr {($y + [$box yMin]) / double($dbu)}]]
                    }
                }
            }
        }
    }
    return $faults
}
