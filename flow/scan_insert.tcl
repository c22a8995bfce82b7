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
puts "Scan flip-flops: $swapped swapped, $kept synchronizer stages kept plain"

# Open every clock gate in shift mode. Synthesis ties the test enable of the
# gates it infers low, which stops the gated flip-flops' clocks while the
# chains shift; the RTL's own gates already have scan_en there.
set opened 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set test_enable [$inst findITerm SE]
    set net [$test_enable getNet]
    if {$net eq "NULL" || [$net getName] eq [$scan_en getName]} continue
    $test_enable disconnect
    $test_enable connect $scan_en
    incr opened
    if {[llength [$net getITerms]] == 1} {
        set tie [[lindex [$net getITerms] 0] getInst]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $net
    }
}
global_connect
puts "Clock gates opened to scan_en: $opened"

save_stage 2_3_scan
