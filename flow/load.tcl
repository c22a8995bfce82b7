# Design and libraries for a layout stage

source [file dirname [info script]]/settings.tcl
source $::env(LAYOUT_HOOKS)
if {[info exists ::env(LEVEL_SETTINGS)]} {
    source $::env(LEVEL_SETTINGS)
}
set_thread_count 4
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $results $reports

# read the libraries of both corners
define_corners {*}[dict keys $corner_libs]
set lib_dir $platform/lib/NLDM
dict for {corner tag} $corner_libs {
    foreach flavour $flavours {
        dict for {family release} {SEQ 220123.lib INVBUF 220122.lib.gz SIMPLE 211120.lib.gz AO 211120.lib.gz OA 211120.lib.gz} {
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_${family}_[dict get $flavour_names $flavour]_${tag}_nldm_$release
        }
    }
    foreach macro $macro_masters {
        read_liberty -corner $corner $lib_dir/$macro.lib
    }
}

# read the technology, cells and macros
read_lef $tech_lef
foreach flavour $flavours {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $macro_masters {
    read_lef $platform/lef/$macro.lef
}

# read the design: the netlist for the floorplan, else the last stage
if {[info exists ::env(INPUT_DB)]} {
    read_db $::env(INPUT_DB)
} else {
    read_verilog $::env(NETLIST)
    link_design ll_port
}

# Read the functional constraints with scan_en free, so that repairs see
# the shift paths as well. The tree stages set clock_tree_built first, and
# the scan swap reads none, since it renews the flip-flops they name.
set ::scan_en_free 1
if {![info exists ::without_constraints]} {
    read_sdc $::env(SDC_FILE)
}

# wire values, with clock wires on M5 and M6 where the tree is routed
source $platform/setRC.tcl
set_wire_rc -clock -layers {M6 M5}

# bar cells, then free the hold buffers
set barred {}
foreach cell [get_lib_cells $dont_use_patterns] {
    set name [get_name $cell]
    if {1 ni [lmap pattern $free_patterns { string match $pattern $name }]} {
        lappend barred $cell
    }
}
set_dont_use $barred

# Save a stage as database and DEF, with its timing summary.
proc save_stage {name} {
    write_db $::results/$name.odb
    write_def $::results/$name.def
}
