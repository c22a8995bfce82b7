# Power grid of ll_port

source [file dirname [info script]]/load.tcl

# supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Run the rails on M1 and M2 along the rows and join them by via stacks to
# M9 straps across the rows. The straps end on a ring of M8 across and M9
# up and down. M8 carries no straps over the rows, because every stack from
# a rail beside one would be blocked by it, and narrow M8 straps laid over
# rails of their own net left channels between the replay macros that the
# grid generator could not repair. The M9 straps are the supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_ring -grid core -layers {M8 M9} -widths [list $ring_width $ring_width] \
    -spacings [list $ring_spacing $ring_spacing] -core_offsets [list $ring_offset $ring_offset]
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M9 -width $strap_width -pitch $strap_pitch -offset [expr {$strap_pitch / 4}] \
    -extend_to_core_ring

# Space the cuts so that the stacks and the ring's arrays keep the via rules.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Reach the macros' M4 supply pins from the M9 straps over them.
define_pdn_grid -name memories -macro -cells {fakeram.* fakeregfile.*} -voltage_domains CORE \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid memories -layers {M4 M9} -cut_pitch {0.078 0.078}

pdngen -failed_via_report $reports/pdn_failed_vias.rpt

# every supply shape must reach the straps
foreach net {VDD VSS} {
    if {![check_power_grid -net $net]} {
        error "the $net grid is not connected"
    }
}

save_stage 2_2_pdn
