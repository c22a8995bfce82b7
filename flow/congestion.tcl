# Congestion picture of a placed layout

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

# Start the drawing before the router runs, so that its map takes the
# router's figures.
save_image -resolution 2.0 $::env(IMAGE_FILE)

# Route the placement globally on the flow's layers and adjustment, since
# the map is drawn from the global router's use of each tile.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -verbose -allow_congestion -congestion_report_file $::env(IMAGE_REPORT)

# Draw the map over the layout, without the supply straps.
gui::set_heatmap Routing ShowLegend 1
gui::set_heatmap Routing rebuild
save_image -resolution 0.2 -display_option {{Heat Maps/Routing Congestion} true} \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Layers/M8 false} -display_option {Layers/M9 false} $::env(IMAGE_FILE)
