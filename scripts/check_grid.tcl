# Grid width check of one layout

source [file dirname [info script]]/../flow/check_grid.tcl

# read the technology and the layout
read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
read_def $::env(GRID_DEF)

# report every forbidden piece
set faults [grid_width_faults]
foreach fault $faults {
    puts "check_grid: forbidden width: $fault"
}
if {[llength $faults]} {
    puts "check_grid: FAIL [llength $faults] via-stack pieces of the grid have a forbidden width"
    exit 1
}
puts "check_grid: PASS no via-stack piece of the grid has a forbidden width"
