# Timing modes of the back end's repairs

# Time scan shift beside the functional mode. In shift every tree carries
# tck, so the paths between the clk_smp, clk_sys and tck trees have hold
# checks that the functional mode, where the clocks are asynchronous, lacks.
# Commands then stay in the functional mode.
foreach mode $repair_modes {
  set_mode $mode
  set ::env(PRX_MODE) $mode
  read_sdc -mode $mode $sdc_file
  define_scene ${mode}_$corner -mode $mode -liberty [dict get $corner_libs $corner]
}
set_mode [lindex $repair_modes 0]
set ::env(PRX_MODE) [lindex $repair_modes 0]
