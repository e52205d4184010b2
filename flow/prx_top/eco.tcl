# Top-level timing ECO

set ::clock_tree_built 1
set stage_input 10_droute.odb
set read_constraints 1
source flow/prx_top/load.tcl
source flow/prx_top/backend.tcl
source flow/prx_top/wires.tcl
source flow/prx_top/electrical.tcl
source flow/prx_top/levels.tcl
set_thread_count $place_threads
set_routing_layers -signal $signal_layers
set_propagated_clock [all_clocks]
source flow/eco_edit.tcl
file mkdir $build_dir/eco

# Give the cut layers the technology LEF's resistance, as sign-off does. The
# platform's RC script sets them ten times lower, and the repairs then aimed
# at wires with a third of their resistance.
eco_cut_resistance $tech_lef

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
  foreach corner {slow fast} {
    set output [open $build_dir/eco/${tag}_$corner.spef w]
    puts -nonewline $output [string map [list "*C_UNIT 1 PF" "*C_UNIT [dict get $corner_capacitance $corner] PF"] $nominal]
    close $output
  }
  file delete $build_dir/eco/${tag}_nominal.spef
  read_spef $build_dir/eco/${tag}_slow.spef
}
# Read the views of one corner: each read gives the cells, the SRAMs and the
# partition that corner's delays
proc read_corner {corner} {
  global corner_libs
  foreach lib [dict get $corner_libs $corner] {
    read_liberty $lib
  }
}
read_extracted before
set setup_before [sta::worst_slack -max]
set hold_before [sta::worst_slack -min]
puts [format "eco: before the repair, setup WNS %.3f ns, slow hold WNS %.3f ns" $setup_before $hold_before]
report_checks -path_delay max -group_path_count 20 -format end > $build_dir/reports/10_eco_before.rpt
# Buffer the result macros' inputs whose slew breaks the macros' own limit
# at the fast or the slow corner, which the repairs on the placement hold at
# the slow corner alone and with estimated wires. Result macro 1's B_ADDR[1]
# reached 0.531 ns against 0.38 ns at the fast corner and 0.624 ns against
# 0.476 ns at the typical one (top-full-3). Typical slews are about 1.18 times
# the fast ones, so a fast slew inside the margin holds the typical limit.
proc buffer_macro_inputs {corner limit} {
  global result_master macro_slew_margin macro_slew_buffer
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $result_master} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] eq "CLOCK"} {
        continue
      }
      set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {[get_property $pin slew_max] > $limit * (1.0 - $macro_slew_margin)} {
        set name macro_slew_${corner}_$::macro_slew_count
        insert_buffer -buffer_cell $macro_slew_buffer -load_pins $pin -buffer_name $name -net_name ${name}_net
        incr ::macro_slew_count
        incr count
      }
    }
  }
  puts [format "eco: %d result macro inputs over %.0f%% of their %.3f ns limit at the %s corner buffered" \
    $count [expr {100.0 * (1.0 - $macro_slew_margin)}] $limit $corner]
}
# Put each new cell that a south-row cell drives beside its driver, so that
# it joins that fence. The hold repair puts its buffers on the AFE inputs at
# the partitions' pins, and legalization then moved them north of the
# partitions, 1.4 mm from their port buffers (runs top-eco-3 and top-eco-5).
proc follow_south_rows {} {
  set block [ord::get_db_block]
  set count 0
  for {set pass 0} {$pass < 4} {incr pass} {
    set moved 0
    foreach inst [$block getInsts] {
      if {[dict exists $::eco_masters [$inst getName]] || [$inst getGroup] ne "NULL"} {
        continue
      }
      set input [$inst findITerm A]
      if {$input eq "NULL" || [$input getNet] eq "NULL" || [[$input getNet] getFirstOutput] eq "NULL"} {
        continue
      }
      set source [[[$input getNet] getFirstOutput] getInst]
      if {[$source getGroup] eq "NULL" || [[$source getGroup] getName] ne "south_rows"} {
        continue
      }
      $inst setLocation {*}[$source getLocation]
      [$source getGroup] addInst $inst
      incr moved
    }
    incr count $moved
    if {!$moved} {
      break
    }
  }
  puts "eco: $count new cells moved beside their drivers in the south rows"
}

set macro_slew_count 0

# Repair in rounds, each on the extraction of the layout that the round
# before patched. On one layout the first round's patch left setup 0.25 ns
# worse than it began, on rerouted nets, and a second round took it to
# +0.024 ns at the finish stage (run top-eco-6).
set in_tag before
set violations 0
set antennas 0
set markers 0

# Place, route and check an edit, the south rows' new cells beside their
# drivers, and count what the router and the checks leave
proc patch_edit {} {
  global build_dir violations antennas markers eco_violations eco_antennas eco_markers
  follow_south_rows
  adopt_fenced_cells
  eco_patch $build_dir
  incr violations $eco_violations
  incr antennas $eco_antennas
  incr markers $eco_markers
}
for {set round 1} {$round <= $eco_rounds} {incr round} {
  if {$round > 1} {
    read_corner slow
    read_spef $build_dir/eco/${in_tag}_slow.spef
  }
  set setup_before [sta::worst_slack -max]
  set hold_before [sta::worst_slack -min]
  puts [format "eco: round %d, setup WNS %.3f ns, slow hold WNS %.3f ns" $round $setup_before $hold_before]

  # Take out the fill cells, which leave the repair no room
  remove_fillers

  eco_note

  # Repair setup on the routed nets' parasitics. A repair of slew and load
  # here as well put 13,246 buffers on 11,184 nets and left the router 132,000
  # violations in its third pass, so it is not run. The repair may swap pins:
  # without, release 2.3's trial stopped at -0.052 ns after three rounds, on
  # a path from a pair's magnitude across the strip into the CORDIC, whose
  # registers had no room for a later clock; with, -0.009 ns after the
  # rounds and +0.019 ns at the finish stage.
  global_route -start_incremental
  repair_timing -setup -setup_margin $eco_setup_margin -skip_buffer_removal

  # Delay the clock of each top register whose setup still misses, where the
  # paths that it launches and its hold at the fast corner leave room. The
  # tree clocked top-route-9's worst endpoints (the writer's discard counter,
  # the NCO phase, repeater 0's phase) 0.26 to 0.35 ns before the registers
  # that launch into them, which the repairs could not make up.
  set skew_plan [dict create]
  foreach path [find_timing_paths -path_delay max -group_path_count 10000 -endpoint_path_count 1 -slack_max $eco_setup_margin] {
    set cell [get_cells -quiet -of_objects [get_property $path endpoint]]
    if {![llength $cell] || [get_property $cell ref_name] in [list $result_master $part_master]} {
      continue
    }
    set register [get_full_name $cell]
    set clock [get_pins -quiet "$register/CLK"]
    if {![llength $clock] || [dict exists $skew_plan $register]} {
      continue
    }
    set launch [find_timing_paths -path_delay max -from $clock -group_path_count 1]
    set launch_slack [expr {[llength $launch] ? [get_property [lindex $launch 0] slack] : 1e3}]
    set steps [expr {int(ceil(($eco_setup_margin - [get_property $path slack]) / $skew_step_slow))}]
    set steps [expr {min($steps, int(floor(($launch_slack - $eco_setup_margin) / $skew_step_slow)), $skew_buffers_max)}]
    if {$steps > 0} {
      dict set skew_plan $register [list $steps [get_property $path slack] $launch_slack]
    }
  }

  # Repair hold at the fast corner on the same edit. Sign-off found hold into
  # the result buffer's write data short by up to 0.012 ns at the fast corner
  # and 0.015 ns at the slow one (run top-full-2). The margin is added to the
  # hold uncertainty for the repair alone, and no cell is sized down, since the
  # repair cannot see the slow corner there.
  read_corner fast
  read_spef $build_dir/eco/${in_tag}_fast.spef
  puts [format "eco: fast hold WNS %.3f ns before its repair" [sta::worst_slack -min]]

  # Put the planned clock delays in where the register's hold at the fast
  # corner keeps its margin. The functional timing does not see the scan
  # inputs' hold in shift, which top-route-9 gave at least 0.187 ns at the
  # fast corner on these registers (flat timing), more than the largest delay
  # allowed here.
  set skew_count 0
  dict for {register plan} $skew_plan {
    lassign $plan steps slack launch_slack
    set hold 1e3
    foreach pin [get_pins -of_objects [get_cells $register] -filter "direction == input"] {
      if {[get_property $pin lib_pin_name] ne "CLK"} {
        set hold [expr {min($hold, [get_property $pin slack_min])}]
      }
    }
    set steps [expr {min($steps, int(floor(($hold - $eco_hold_margin) / $skew_step_fast)))}]
    set clock [get_pins "$register/CLK"]
    lassign [[[$block findInst $register] findITerm CLK] getAvgXY] found pin_x pin_y
    for {set step 0} {$step < $steps} {incr step} {
      insert_buffer -buffer_cell $skew_buffer -load_pins $clock -location [list [expr {$pin_x / $dbu}] [expr {$pin_y / $dbu}]] \
        -buffer_name clock_skew_$skew_count -net_name clock_skew_${skew_count}_net
      incr skew_count
    }
    puts [format "eco: %s setup %.3f ns, launches at %.3f ns, fast hold %.3f ns: %d clock delay buffers" \
      $register $slack $launch_slack $hold [expr {max($steps, 0)}]]
  }
  puts "eco: $skew_count clock delay buffers on [dict size $skew_plan] registers"

  set_clock_uncertainty -hold [expr {$hold_uncertainty + $eco_hold_margin}] [all_clocks]
  repair_timing -hold -hold_margin -0.001 -skip_size_down
  set_clock_uncertainty -hold $hold_uncertainty [all_clocks]

  buffer_macro_inputs fast $macro_slew_limit_fast
  read_corner slow
  read_spef $build_dir/eco/${in_tag}_slow.spef
  buffer_macro_inputs slow $macro_slew_limit_slow

  # Repair setup again on the paths that the clock delays moved
  repair_timing -setup -setup_margin $eco_setup_margin -skip_buffer_removal

  # Place, route and check the edit
  patch_edit

  # Time the patched layout at the slow corner, and hold at the fast one
  set in_tag round$round
  read_extracted $in_tag
  set build $build_dir
  set stage 10_eco
  source flow/timing.tcl
  set setup_after [sta::worst_slack -max]
  set hold_after [sta::worst_slack -min]
  read_corner fast
  read_spef $build_dir/eco/${in_tag}_fast.spef
  puts [format "eco: round %d, setup WNS %.3f ns before, %.3f ns after; slow hold WNS %.3f ns before, %.3f ns after; fast hold WNS %.3f ns after" \
    $round $setup_before $setup_after $hold_before $hold_after [sta::worst_slack -min]]
}
# A last edit brings the partitions' registers to the top's mean and repairs
# hold at the fast corner in func and shift. It is timed on the parasitics of
# sign-off's extractor, which the finish stage uses too: the router's own read
# the top's registers 0.2 ns later on top-route-9, and the partitions 0.15 to
# 0.24 ns early where flat timing found 0.06 to 0.14 ns.
write_def $build_dir/eco/levels.def
set ::env(PRX_EXTRACT_DEF) $build_dir/eco/levels.def
set ::env(PRX_EXTRACT_DIR) $build_dir/eco/levels
exec openroad -exit -no_init flow/extract.tcl >@ stdout 2>@ stderr
unset ::env(PRX_EXTRACT_DEF) ::env(PRX_EXTRACT_DIR)
read_corner slow
read_spef $build_dir/eco/levels/slow.spef
remove_fillers
eco_note
global_route -start_incremental

# Delay each partition's clock pin by the buffers that bring its registers
# nearest the top's mean. Routing makes the top's registers later than the
# tree stage's estimate, and top-route-12 left u_part2's 0.172 ns before the
# mean at the slow corner in flat timing.
set part_mean [part_register_mean]
set top_mean [top_register_mean]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $part_master} {
    continue
  }
  set name [$inst getName]
  set offset [part_clock_offset $name $part_mean $top_mean]
  set count 0
  if {$offset < -$part_clock_step / 2} {
    set count [expr {min(int(round(-$offset / $part_clock_step)), $part_clock_buffers_max - [part_clock_delays $inst])}]
  }
  for {set added 0} {$added < $count} {incr added} {
    delay_part_clock $inst
  }
  puts [format "eco: %s/%s registers %+.3f ns from the top's mean of %.3f ns, %d delay buffers added" \
    $name $clock_pin $offset $top_mean $count]
}

# Repair hold at the fast corner in scan shift beside the functional mode. In
# shift every tree carries tck, so the paths between the clk_smp, clk_sys and
# tck trees have hold checks that the functional mode lacks: on top-route-12,
# 84 of them missed by up to 0.068 ns. Flat timing counts the port budgets
# from a mean that takes in the partitions' registers, and read shift hold
# from the AFE ports 0.029 ns below the views on top-route-9, so shift gets
# the wider margin. The session cannot change corners once both modes are
# timed, so this is the last repair.
read_corner fast
set corner fast
source flow/prx_top/modes.tcl
set scenes [lmap mode $repair_modes {string cat ${mode}_$corner}]
foreach scene $scenes {
  read_spef -corner $scene $build_dir/eco/levels/fast.spef
}

# Keep the functional mode's setup at the slow corner in view, so that the
# hold repair takes no setup slack that the slow corner needs. Timed at the
# fast corner alone, it put a buffer on the trunk of the BIST background's
# broadcast, whose far end then missed setup by 0.122 ns at the finish stage
# (release 2.2's trial).
define_scene func_slow -mode func -liberty [dict get $corner_libs slow]
read_spef -corner func_slow $build_dir/eco/levels/slow.spef

# In shift the flat timing counts the outputs' hold from the mean clock
# arrival of both levels' registers, which lay 0.18 ns later than the top's
# own mean at the fast corner on release-10, where 27 mcu_tx_data outputs
# missed by up to 0.022 ns. Each output gets a second hold requirement, later
# by the difference of the two means, so the repair meets both references.
set_mode shift
lassign [level_means tck $corner] flat_mean top_mean
set flat_offset [expr {max(0.0, $flat_mean - $top_mean)}]
set_output_delay {*}[at_mean_arrival tck] -min [expr {-$flat_offset}] -add_delay [all_outputs]
puts [format "eco: shift outputs also held from the flat mean arrival, %.3f ns after the top's %.3f ns" \
  $flat_offset $top_mean]
set_mode [lindex $repair_modes 0]
puts [format "eco: fast hold WNS %.3f ns in func and shift before their repair" [sta::worst_slack -min]]
foreach mode $repair_modes {
  set_mode $mode
  set_propagated_clock [all_clocks]
  set margin [expr {$mode eq "shift" ? $eco_shift_hold_margin : $eco_hold_margin}]
  set_clock_uncertainty -hold [expr {$hold_uncertainty + $margin}] [all_clocks]
}
set_mode [lindex $repair_modes 0]
repair_timing -hold -hold_margin -0.001 -skip_size_down
patch_edit
foreach mode $repair_modes {
  set_mode $mode
  set_clock_uncertainty -hold $hold_uncertainty [all_clocks]
}
set_mode [lindex $repair_modes 0]
puts [format "eco: fast hold WNS %.3f ns in func and shift, slow setup WNS %.3f ns, after their repair, on the parasitics before it" \
  [sta::worst_slack -min] [sta::worst_slack -max]]
if {$violations || $antennas || $markers} {
  error "eco: $violations router violations, $antennas antenna violations, $markers rule markers"
}
