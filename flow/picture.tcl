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
source flow/layout_image.tcl
save_layout_image $::env(PRX_IMAGE_WIDTH) $build/$level.png
