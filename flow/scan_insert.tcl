# Scan flip-flops for ll_port

set without_constraints 1
source [file dirname [info script]]/load.tcl
set block [ord::get_db_block]
set db [ord::get_db]

# scan enable net, on the scan_en port
set scan_en [[$block findBTerm scan_en] getNet]

# Swap every plain flip-flop for its scan twin under the same name, but
# the synchronizer stages.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $scan_swap $master]} continue
    set name [$inst getName]
    if {1 in [lmap pattern $synchronizer_patterns { string match $pattern $name }]} {
        incr kept
        continue
    }
    set nets {}
    foreach pin {D CLK QN} {
        lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_swap $master]] $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$twin findITerm $pin] connect $net
        }
    }
    [$twin findITerm SE] connect $scan_en
    incr swapped
}
global_connect
puts "Scan flip-flops: $swapped swapped, $kept synchronizer stages kept plain"

save_stage 2_3_scan
