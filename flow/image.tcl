# Picture of a layout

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

# Draw cells and macros without the supply straps, which hide them.
save_image -resolution 0.2 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Layers/M8 false} -display_option {Layers/M9 false} $::env(IMAGE_FILE)
