# Setup and hold ECO on the routed layout

set level $::env(PRX_LEVEL)
set build $::env(PRX_BUILD)
source flow/kit.tcl
source flow/$level/settings.tcl
source flow/$level/backend.tcl
set_thread_count $::env(PRX_THREADS)
source flow/eco_edit.tcl
file mkdir $build/reports $build/eco

# Read the views of one corner. The first corner read gives the cells their
# pins and functions, and each later read gives them its delays, so a
# session can time the slow corner and return to the fast one.
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
proc read_corner {corner} {
  global platform kit_cell_lib macro_masters sram_lib
  if {$corner eq "fast"} {
    read_liberty $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
    foreach master $macro_masters {
      read_liberty $sram_lib/${master}_fast_1p32V_m55C.lib
    }
  } else {
    read_liberty $kit_cell_lib
    foreach master $macro_masters {
      read_liberty [kit_macro_view $master lib]
    }
  }
}
read_corner fast

# Read the routed layout and the functional constraints behind the tree
set previous 10_droute
read_db $build/$previous.odb
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers
set ::clock_tree_built 1
read_sdc constraints/$level.sdc
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Give the cut layers the technology LEF's resistance. The platform's RC
# script sets them ten times lower, and hold into the SRAMs then reads about
# 0.02 ns better at the fast corner than sign-off finds it.
eco_cut_resistance $kit_tech_lef

# Extract the layout and write the SPEF of the fast and slow corners, each
# the nominal model with its capacitance scaled
proc extract_corners {tag} {
  global build extraction_rules corner_capacitance
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $extraction_rules
  write_spef $build/eco/${tag}_nominal.spef
  set input [open $build/eco/${tag}_nominal.spef]
  set nominal [read $input]
  close $input
  if {[string first "*C_UNIT 1 PF" $nominal] < 0} {
    error "eco: the SPEF has no *C_UNIT 1 PF line to scale"
  }
  foreach corner {fast slow} {
    set scale [dict get $corner_capacitance $corner]
    set output [open $build/eco/${tag}_$corner.spef w]
    puts -nonewline $output [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $nominal]
    close $output
  }
  file delete $build/eco/${tag}_nominal.spef
}

# Time setup at the slow corner and hold at the fast corner before the
# repair, which then sees the fast corner's delays alone
extract_corners before
read_corner slow
read_spef $build/eco/before_slow.spef
set setup_before [sta::worst_slack -max]
read_corner fast
read_spef $build/eco/before_fast.spef
set hold_before [sta::worst_slack -min]
set short_ends [llength [find_timing_paths -path_delay min -group_path_count 100000 -slack_max $eco_hold_margin]]
puts [format "eco: before the repair, slow setup WNS %.3f ns, fast hold WNS %.3f ns, %d endpoints under %.3f ns" \
  $setup_before $hold_before $short_ends $eco_hold_margin]
report_checks -path_delay min -group_path_count 20 -format end -slack_max $eco_hold_margin > $build/reports/10_eco_before.rpt

# Repair in rounds, each on the extraction of the layout that the round
# before patched: the reroute of a round takes back part of what its setup
# repair gained (0.024 ns on the repair's parasitics, -0.086 ns extracted
# after it, on release 2.2's trial). Each round repairs setup at the slow
# corner, then hold at the fast corner, and a round follows while setup
# misses the margin, up to eco_rounds.
set violations 0
set antennas 0
set markers 0
set in_tag before
set setup_now $setup_before
for {set round 1} {$round <= $eco_rounds} {incr round} {
  # take out the fill cells, which leave the repair no room
  remove_fillers
  eco_note
  global_route -start_incremental

  # Repair setup by sizing logic up and buffering, with the registers kept
  # as they are: sized up, they load their clock leaves, which then clock
  # them later (release 2.2's trial: sizing the SRAM wrappers' read-data
  # registers made their clock 0.08 ns later).
  if {$setup_now < $eco_setup_margin} {
    read_corner slow
    read_spef $build/eco/${in_tag}_slow.spef
    set registers [all_registers]
    set_dont_touch $registers
    repair_timing -setup -setup_margin $eco_setup_margin -sequence {size buffer} -skip_size_down -verbose
    unset_dont_touch $registers
    puts [format "eco: round %d, slow setup WNS %.3f ns after the repair, on the parasitics before it" \
      $round [sta::worst_slack -max]]
    read_corner fast
    read_spef $build/eco/${in_tag}_fast.spef
  }

  # Repair hold at the fast corner, on the global routes of the edit. The
  # margin is added to the clock's hold uncertainty for the repair alone, and
  # the repair's own margin stays just under zero: from zero up it also pads
  # ends that already meet, which put 383 buffers on an ECO of 8 endpoints.
  # No cell is sized down, since the repair cannot see the slow corner.
  set_clock_uncertainty -hold [expr {$hold_uncertainty + $eco_hold_margin}] [all_clocks]
  repair_timing -hold -hold_margin -0.001 -skip_size_down -verbose
  set_clock_uncertainty -hold $hold_uncertainty [all_clocks]

  # Place, route and check the edit
  eco_patch $build
  incr violations $eco_violations
  incr antennas $eco_antennas
  incr markers $eco_markers

  # Time hold at the fast corner and setup at the slow one on the patched layout
  set in_tag after_$round
  extract_corners $in_tag
  read_spef $build/eco/${in_tag}_fast.spef
  set stage 10_eco_fast
  source flow/timing.tcl
  set hold_after [sta::worst_slack -min]
  read_corner slow
  read_spef $build/eco/${in_tag}_slow.spef
  set stage 10_eco_slow
  source flow/timing.tcl
  set setup_after [sta::worst_slack -max]
  puts [format "eco: round %d, slow setup WNS %.3f ns, fast hold WNS %.3f ns" $round $setup_after $hold_after]
  read_corner fast
  read_spef $build/eco/${in_tag}_fast.spef
  set setup_now $setup_after
  if {$setup_now >= $eco_setup_margin || $violations || $antennas || $markers} {
    break
  }
}

# The extraction here reads the slow corner below sign-off's, so setup
# fails only where the ECO took slack from a path that misses.
puts [format "eco: slow setup WNS %.3f ns before, %.3f ns after; fast hold WNS %.3f ns before, %.3f ns after" \
  $setup_before $setup_after $hold_before $hold_after]
if {$violations || $antennas || $markers} {
  error "eco: $violations router violations, $antennas antenna violations, $markers rule markers"
}
if {$hold_after < 0.0} {
  error [format "eco: fast hold WNS %.3f ns after the repair" $hold_after]
}
if {$setup_after < 0.0 && $setup_after < $setup_before - $eco_setup_tolerance} {
  error [format "eco: slow setup WNS fell from %.3f ns to %.3f ns" $setup_before $setup_after]
}
