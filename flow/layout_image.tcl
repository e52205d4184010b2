# Layout picture

# Save a picture of the loaded layout: the cells and macros with the signal
# wires above Metal4, without the fill and the supply nets
proc save_layout_image {width file} {
  save_image -width $width \
    -display_option {Instances/Physical/Fill\ cell false} \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Layers/Metal1 false} \
    -display_option {Layers/Metal2 false} \
    -display_option {Layers/Metal3 false} \
    -display_option {Layers/Metal4 false} \
    -display_option {Layers/Via1 false} \
    -display_option {Layers/Via2 false} \
    -display_option {Layers/Via3 false} \
    -display_option {Layers/Via4 false} \
    $file
}
