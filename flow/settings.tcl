# Layout settings, by stage

# kit
set platform $::env(PLATFORM_DIR)
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set flavours {L R SL}
set flavour_names {L LVT R RVT SL SLVT}
set macro_masters {fakeram_256x128 fakeram_256x64 fakeregfile_128x64}
set site asap7sc7p5t

# corners: setup at the slow one, hold at the fast one
set corner_libs {slow SS fast FF}

# Bar the small drive strengths that crowd the routes, as the kit does, but
# free the hold buffers among them. Registers stay LVT.
set dont_use_patterns {*x1p*_ASAP7* *xp*_ASAP7* *DFF*_R *DFF*_SL SDF*_R SDF*_SL ICG*_R ICG*_SL DFFHQx4* DFFLQ* SDFL*}
set free_patterns {HB*}

# floorplan
set utilization 0.52
set aspect_ratio 1.5

# Keep the outline that the frozen RTL set at 52% (10,919 um2 of cells and
# 5,337 um2 of memories, a die of 227.232 x 151.470 um), so that a later
# RTL change moves no pin, strap or bump.
set die_height 151.470
set core_margin 4.32
set south_strip_height 45.0
set macro_halo 2.0
set strap_clearance 0.1
set pin_channel 10.0
set stack_gap 4.0
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# pins: horizontal layers on the east and west edges, vertical on north and south
set pin_layer_hor M4
set pin_layer_ver M5

# power grid: a ring on M8 and M9, straps on M8 across and M9 up, in um
# The M9 straps stay under 0.64 um, because the via stacks from the rails
# take the strap's width on M7, whose widest allowed wire is 0.64 um. Each
# M8 strap lies over one rail of its own net and clears the stacks of the
# rails beside it. A strap of each net comes every six rows, the two nets
# three rows apart, and the first is on VSS. At ten rows the lane strip's
# drop was 1.47% on VDD; the denser mesh spreads its current to the straps
# under the bumps.
set ring_width 0.6
set ring_spacing 0.5
set ring_offset 1.2
set strap_width 0.6
set strap_pitch 4.0
set strap_offset [expr {$strap_pitch / 4}]
set cross_strap_width 0.24
set cross_strap_pitch 1.62
set cross_strap_offset 0.54

# scan
set scan_chain_count 16
set lane_chains {rx_lclk0 0 rx_lclk1 1 rx_lclk2 2 rx_lclk3 3 tx_clk 4}
set core_chains {5 6 7 8 9 10 11 12 13 14 15}
set scan_swap {DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L}
set synchronizer_patterns {*.stage1* *.stage_later*}

# placement
set place_density 0.62
set hold_margin 10.0

# clock trees: LVT buffers, skew bound in ps
set clock_root_cell BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_skew 60
set memory_clock_buffer BUFx4_ASAP7_75t_L
set memory_clock_buffer_delay 40.0
set memory_clock_wire_delay 1.2
set memory_clock_tolerance 15.0

# routing: signals on M1 to M7, the router from M2
set signal_layers M2-M7
set clock_layers M5-M7
set routing_adjustment 0.25

# fill, and the cells that are only physical
set fill_cells {}
foreach flavour $flavours {
    lappend fill_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
set physical_cells [concat TAPCELL_ASAP7_75t_L $fill_cells]
