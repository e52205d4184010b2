# Picture of the routed top

source flow/prx_top/settings.tcl

# read the views and the router's DEF
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $build_dir/11_final.def

# Draw the cells, macros and partitions with the signal wires of TopMetal1
# and Metal5, without the fill and the supply nets
save_image -width $picture_width \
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
  $build_dir/prx_top.png
