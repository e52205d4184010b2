# Top-level global route

set ::clock_tree_built 1
set stage_input 8_cts.odb
set read_constraints 1
source flow/prx_top/load.tcl
source flow/prx_top/backend.tcl
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_thread_count $place_threads
set_routing_layers -signal $signal_layers

# Route on the capacity that the layer adjustments leave
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
# The global route is allowed to end with overflow, which is reported and
# left to the detailed router. Around the result buffer's stacks about 2,000
# tracks overflow in gcells that a macro edge cuts, where the global router
# counts too few tracks (Top-level back end, "Global route").
global_route -congestion_report_file $build_dir/reports/9_groute_congestion.rpt -verbose -allow_congestion
set overflow_file [open $build_dir/reports/9_groute_congestion.rpt]
set overflow_gcells [regexp -all -line {^violation type:} [read $overflow_file]]
close $overflow_file
puts "groute: $overflow_gcells congested gcell edges left by the global route"

# Repair antennas with diodes, then check what is left
repair_antennas $antenna_diode
check_placement -verbose
set antennas [check_antennas -report_file $build_dir/reports/9_groute_antennas.rpt]
puts "groute: $antennas antenna violations left on the global routes"

# Repair hold again in both modes, as the routes lengthen the clock wires
# unevenly, and setup after it where it misses the margin. Each repair
# reroutes what it touches.
source flow/prx_top/modes.tcl
estimate_parasitics -global_routing
puts [format "groute: setup WNS %.3f ns, hold WNS %.3f ns on the global routes" [sta::worst_slack -max] [sta::worst_slack -min]]
global_route -start_incremental
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $result_master} {
    foreach pin $result_clock_pins {
      lappend sram_clock_pins [get_pins "[$inst getName]/$pin"]
    }
  }
}
set_clock_uncertainty -hold [expr {$hold_uncertainty + $macro_hold_margin - $hold_margin}] $sram_clock_pins
repair_timing -hold -hold_margin $hold_margin
unset_clock_uncertainty -hold $sram_clock_pins
if {[sta::worst_slack -max] < $groute_setup_margin} {
  repair_timing -setup -skip_pin_swap -skip_buffer_removal -setup_margin $groute_setup_margin
}
source flow/scan_enable.tcl
detailed_placement
check_placement -verbose
global_route -end_incremental
estimate_parasitics -global_routing

set build $build_dir
set stage 9_groute
source flow/timing.tcl
write_db $build_dir/9_groute.odb
