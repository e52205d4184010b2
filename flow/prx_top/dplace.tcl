# Top-level detailed placement

set stage_input 5_gplace.odb
set read_constraints 1
source flow/prx_top/load.tcl
source flow/prx_top/wires.tcl
set_thread_count $place_threads
set_routing_layers -signal $signal_layers

detailed_placement
optimize_mirroring
check_placement -verbose

set build $build_dir
set stage 6_dplace
source flow/report.tcl
write_db $build_dir/6_dplace.odb
write_def $build_dir/6_dplace.def
