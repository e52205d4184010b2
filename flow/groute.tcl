# Global route

set ::clock_tree_built 1
set previous 8_cts
source flow/load.tcl
source flow/$level/backend.tcl

# Route on the capacity that the layer adjustments leave
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $build/reports/9_groute_congestion.rpt -verbose

# Repair antennas with diodes, then check what is left
repair_antennas $antenna_diode
check_placement -verbose
set antennas [check_antennas -report_file $build/reports/9_groute_antennas.rpt]
puts "groute: $antennas antenna violations left on the global routes"

# Timing on the global routes. Hold is repaired again, as the routes
# lengthen the clock wires unevenly, and setup after it, only where it
# misses the margin, since each repair reroutes what it touches. The setup
# repair keeps the hold buffers.
estimate_parasitics -global_routing
puts [format "groute: setup WNS %.3f ns, hold WNS %.3f ns on the global routes" [sta::worst_slack -max] [sta::worst_slack -min]]
global_route -start_incremental
source flow/hold.tcl
if {[sta::worst_slack -max] < $groute_setup_margin} {
  repair_timing -setup -skip_buffer_removal -setup_margin $groute_setup_margin
}
source flow/scan_enable.tcl
detailed_placement
check_placement -verbose
global_route -end_incremental
estimate_parasitics -global_routing

set stage 9_groute
source flow/timing.tcl
write_db $build/9_groute.odb
