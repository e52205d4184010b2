# Picture of a routed level

set level $::env(PRX_LEVEL)
set build $::env(PRX_BUILD)
source flow/kit.tcl
source flow/$level/settings.tcl

# Views and the router's DEF
read_lef $kit_tech_lef
read_lef $kit_cell_lef
foreach master $macro_masters {
  read_lef [kit_macro_view $master lef]
}
read_def $build/11_final.def

# Draw the cells and macros with the Metal5 wires, the only ones that cross
# the macro columns, without the fill and the supply nets
save_image -width $::env(PRX_IMAGE_WIDTH) \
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
  $build/$level.png
