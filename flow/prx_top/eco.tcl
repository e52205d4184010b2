# Top-level timing ECO

set ::clock_tree_built 1
set stage_input 10_droute.odb
set read_constraints 1
source flow/prx_top/load.tcl
source flow/prx_top/backend.tcl
source flow/prx_top/wires.tcl
source flow/prx_top/electrical.tcl
set_thread_count $place_threads
set_routing_layers -signal $signal_layers
set_propagated_clock [all_clocks]
source flow/eco_edit.tcl
file mkdir $build_dir/eco

# Extract the routed layout and read it at the slow corner
proc read_extracted {tag} {
  global build_dir extraction_rules corner_capacitance
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $extraction_rules
  write_spef $build_dir/eco/${tag}_nominal.spef
  set input [open $build_dir/eco/${tag}_nominal.spef]
  set nominal [read $input]
  close $input
  if {[string first "*C_UNIT 1 PF" $nominal] < 0} {
    error "eco: the SPEF has no *C_UNIT 1 PF line to scale"
  }
  set output [open $build_dir/eco/${tag}_slow.spef w]
  puts -nonewline $output [string map [list "*C_UNIT 1 PF" "*C_UNIT [dict get $corner_capacitance slow] PF"] $nominal]
  close $output
  file delete $build_dir/eco/${tag}_nominal.spef
  read_spef $build_dir/eco/${tag}_slow.spef
}
read_extracted before
set setup_before [sta::worst_slack -max]
set hold_before [sta::worst_slack -min]
puts [format "eco: before the repair, setup WNS %.3f ns, slow hold WNS %.3f ns" $setup_before $hold_before]
report_checks -path_delay max -group_path_count 20 -format end > $build_dir/reports/10_eco_before.rpt

# Take out the fill cells, which leave the repair no room
remove_fillers

eco_note

# Repair setup on the routed nets' parasitics. A repair of slew and load
# here as well put 13,246 buffers on 11,184 nets and left the router 132,000
# violations in its third pass, so it is not run.
global_route -start_incremental
repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap -skip_buffer_removal

# Place, route and check the edit
adopt_fenced_cells
eco_patch $build_dir
set violations $eco_violations
set antennas $eco_antennas
set markers $eco_markers

# Time the patched layout at the slow corner
read_extracted after
set build $build_dir
set stage 10_eco
source flow/timing.tcl
puts [format "eco: setup WNS %.3f ns before, %.3f ns after; slow hold WNS %.3f ns before, %.3f ns after" \
  $setup_before [sta::worst_slack -max] $hold_before [sta::worst_slack -min]]
if {$violations || $antennas || $markers} {
  error "eco: $violations router violations, $antennas antenna violations, $markers rule markers"
}
