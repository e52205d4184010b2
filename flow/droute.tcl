# Detailed route

set ::clock_tree_built 1
set previous 9_groute
source flow/load.tcl
source flow/$level/backend.tcl
set block [ord::get_db_block]
set_thread_count $route_threads

# Route on the guides of the global route
detailed_route -output_drc $build/reports/10_droute_drc.rpt -verbose 1
set violations [drt::detailed_route_num_drvs]
puts "droute: $violations violations left by the router"

# Fill the rows with plain fill cells, then join their supply pins
filler_placement $fill_cells
global_connect
check_placement -verbose

set stage 10_droute
write_db $build/10_droute.odb

# Check the routed, filled layout: antennas and the router's rules
set antennas [check_antennas -report_file $build/reports/10_droute_antennas.rpt]
set check_file $build/reports/10_droute_check.rpt
file delete $check_file
drt::check_drc -output_file $check_file
set input [open $check_file]
set markers [regexp -all -line {^\s*violation type:} [read $input]]
close $input
puts "droute: $antennas antenna violations, $markers markers from the rule check"

estimate_parasitics -global_routing
source flow/timing.tcl
if {$violations || $antennas || $markers} {
  error "droute: $violations router violations, $antennas antenna violations, $markers rule markers"
}
