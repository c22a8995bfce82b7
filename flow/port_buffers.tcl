# Edits of a level's ECO stage on its routed database
#
# Repair after the clock trees took away the buffer that placement had put
# at rst_rx2_n, so that the port met the reset synchronizer's flip-flops
# directly (sign-off, electrical: port_buffers). Put a buffer back at every
# input port whose net reaches a cell other than a buffer.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set port_buffer BUFx2_ASAP7_75t_L
set buffered 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set loads {}
    set bare 0
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        lappend loads $iterm
        if {![string match BUF* [$master getName]] && ![string match HB* [$master getName]]} {
            set bare 1
        }
    }
    if {!$bare || [llength $loads] == 0} continue
    set name [$bterm getName]
    # clocks keep their trees
    if {[$net getSigType] eq "CLOCK" || [llength [get_clocks -quiet $name]] > 0} continue
    set box [$bterm getBBox]
    set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    set pins [lmap iterm $loads { get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
    set tag [regsub -all {\W} $name _]
    insert_buffer -buffer_cell $port_buffer -buffer_name eco_port_$tag -net_name eco_port_$tag -load_pins $pins -location $location
    puts "ECO: buffer at input $name for [llength $pins] loads"
    incr buffered
}
puts "ECO: $buffered input ports buffered"
