# Picture of the routed top

source flow/prx_top/settings.tcl

# read the views and the router's DEF
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def [setting_from_env PRX_PICTURE_DEF $build_dir/11_final.def]

# Draw the cells, macros and partitions with the signal wires of TopMetal1
# and Metal5, without the fill and the supply nets
source flow/layout_image.tcl
save_layout_image $picture_width [setting_from_env PRX_PICTURE_FILE $build_dir/prx_top.png]
