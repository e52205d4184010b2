# Top-level timing ECO

set ::clock_tree_built 1
set stage_input 10_droute.odb
set read_constraints 1
source flow/prx_top/load.tcl
source flow/prx_top/backend.tcl
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_thread_count $place_threads
set_routing_layers -signal $signal_layers
set_propagated_clock [all_clocks]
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

# Note each cell's master and place, and each net's pins, so that the cells
# and nets that the repair changes can be found after it
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set net_signatures [dict create]
foreach net [$block getNets] {
  dict set net_signatures [$net getName] [net_pins $net]
}

# Repair setup on the routed nets' parasitics. A repair of slew and load
# here as well put 13,246 buffers on 11,184 nets and left the router 132,000
# violations in its third pass, so it is not run.
global_route -start_incremental
repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap -skip_buffer_removal

# Legalize the new and resized cells alone: every other cell is locked for
# the placement and given back its status after it
set changed 0
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [lindex [dict get $masters $name] 0] ne [[$inst getMaster] getName]} {
    incr changed
  } else {
    lappend held [list $inst [$inst getPlacementStatus]]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach entry $held {
  lassign $entry inst status
  $inst setPlacementStatus $status
}
check_placement -verbose
puts "eco: $changed cells added or resized"

# Destroy the wires of every net whose pins changed or moved, so that the
# router takes them anew
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $net_signatures $name] || [dict get $net_signatures $name] ne [net_pins $net]} {
    dict set touched $name $net
  }
}
set rewired 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rewired
  }
}
puts "eco: [dict size $touched] nets touched, $rewired wires destroyed"
global_route -end_incremental

# Route the touched nets in detail
set_thread_count $route_threads
detailed_route -output_drc $build_dir/reports/10_eco_drc.rpt -verbose 1
set violations [drt::detailed_route_num_drvs]
puts "eco: $violations violations left by the router"

# Fill the rows again and join the supply pins
filler_placement $fill_cells
global_connect
check_placement -verbose
write_db $build_dir/10_eco.odb

# Check antennas and the router's rules on the patched layout
set antennas [check_antennas -report_file $build_dir/reports/10_eco_antennas.rpt]
set check_file $build_dir/reports/10_eco_check.rpt
file delete $check_file
drt::check_drc -output_file $check_file
set input [open $check_file]
set markers [regexp -all -line {^\s*violation type:} [read $input]]
close $input
puts "eco: $antennas antenna violations, $markers markers from the rule check"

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
