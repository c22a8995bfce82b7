# Picture of the ECO layout, with the places of the changed cells

source [file dirname [info script]]/settings.tcl

# read the views and the layout
read_lef $tech_lef
foreach flavour $flavours {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $macro_masters {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(IMAGE_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]

# draw the die alone, at a known scale, without the supply straps
set resolution 0.2
save_image -resolution $resolution -area [list 0 0 $width $height] \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Layers/M8 false} -display_option {Layers/M9 false} $::env(IMAGE_FILE)

# write the pixel place of each cell that the ECO added
set marks [open $::env(MARK_FILE) w]
set marked 0
foreach line [split [string trim [read [open $::env(MARK_LIST)]]] \n] {
    lassign [split $line \t] kind name
    if {$kind ne "added" || [string match FILLER* $name]} continue
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "eco_image: no instance $name"
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu / $resolution}]
    set y [expr {($height - ([$box yMin] + [$box yMax]) / 2.0 / $dbu) / $resolution}]
    puts $marks [format "%.0f %.0f" $x $y]
    incr marked
}
close $marks
puts "eco_image: $marked cells marked"
