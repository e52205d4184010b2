# Top-level global route

set ::clock_tree_built 1
set stage_input 8_cts.odb
set read_constraints 1
source flow/prx_top/load.tcl
source flow/prx_top/backend.tcl
source flow/prx_top/wires.tcl
source flow/prx_top/electrical.tcl
set_thread_count $place_threads
set_routing_layers -signal $signal_layers

# Diodes at the partitions' edges. The partition's abstract carries no
# antenna values, so the router's antenna check passes nets that cross its
# edge while sign-off finds them over the ratio (7 nets into cfg_wdata on the
# first routed top). A diode stands beside each partition input, in the
# rows next to the pin. Diodes beside the gates that the partitions drive as
# well (2,908 in all) left the global route 13,000 tracks over 115% of what
# detailed routing fills, and sign-off had found no antenna on those nets.
set diode_master [[ord::get_db] findMaster $antenna_diode]
set diode_count 0
# A diode that lands in a fence joins it before legalization
# (adopt_fenced_cells below).
proc add_diode {net x y} {
  global block diode_master diode_count
  set diode [odb::dbInst_create $block $diode_master "part_diode_$diode_count"]
  incr diode_count
  $diode setLocation [expr {round($x)}] [expr {round($y)}]
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $part_master} {
    continue
  }
  set part_top [[$inst getBBox] yMax]
  set part_bottom [[$inst getBBox] yMin]
  set reach [expr {round(($halo_y + 1.0) * $dbu)}]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    # the rows north of a pin on the north edge, or south of one on the south
    # edge
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      if {$y > ($part_top + $part_bottom) / 2} {
        add_diode $net $x [expr {$part_top + $reach}]
      } else {
        add_diode $net $x [expr {$part_bottom - $reach}]
      }
    }
  }
}

# Split each net that its diode takes over the fanout limit. A buffer takes
# the loads farthest from the driver, the partition pin and its diode aside:
# on the first routes of the narrow outline a reset net of eight loads came
# to nine with the diode at u_part2's smp_rst_n (run top-r2-3).
set split_buffer [[ord::get_db] findMaster $scan_port_buffer]
set split_count 0
set diode_nets [dict create]
foreach inst [$block getInsts] {
  if {$diode_fanout_split && [string match part_diode_* [$inst getName]]} {
    set net [[$inst findITerm A] getNet]
    dict set diode_nets [$net getName] $net
  }
}
foreach net [dict values $diode_nets] {
  set loads {}
  set movable {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
      if {![[[$iterm getInst] getMaster] isBlock] && [[[$iterm getInst] getMaster] getName] ne $antenna_diode} {
        lappend movable $iterm
      }
    }
  }
  set over [expr {[llength $loads] - $scan_enable_fanout}]
  if {$over <= 0} {
    continue
  }
  set driver_x 0
  set driver_y 0
  if {[$net getFirstOutput] ne "NULL"} {
    lassign [[$net getFirstOutput] getAvgXY] found driver_x driver_y
  }
  set ranked [lsort -integer -decreasing -index 0 [lmap iterm $movable {
    lassign [$iterm getAvgXY] found x y
    list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $iterm
  }]]
  set moved [lmap entry [lrange $ranked 0 $over] {lindex $entry 1}]
  set buffer [odb::dbInst_create $block $split_buffer "diode_split_$split_count"]
  set branch [odb::dbNet_create $block "diode_split_${split_count}_net"]
  incr split_count
  set x [expr {round([tcl::mathop::+ {*}[lmap iterm $moved {lindex [$iterm getAvgXY] 1}]] / double([llength $moved]))}]
  set y [expr {round([tcl::mathop::+ {*}[lmap iterm $moved {lindex [$iterm getAvgXY] 2}]] / double([llength $moved]))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $branch
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $branch
  }
}
global_connect
adopt_fenced_cells
detailed_placement
check_placement -verbose
puts "groute: $diode_count diodes at the partitions' inputs, $split_count nets split to the fanout limit of $scan_enable_fanout"

# Route on the capacity that the layer adjustments leave
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
# The global route is allowed to end with overflow, which is reported and
# left to the detailed router. Around the result buffer's stacks about 2,000
# tracks overflow in gcells that a macro edge cuts, where the global router
# counts too few tracks (Top-level back end, "Global route").
# The router writes its congestion report only when edges overflow.
proc route_and_count {report route args} {
  file delete $report
  global_route -congestion_report_file $report {*}$args -allow_congestion
  if {[file exists $report]} {
    set overflow_file [open $report]
    set overflow_gcells [regexp -all -line {^violation type:} [read $overflow_file]]
    close $overflow_file
    puts "groute: $overflow_gcells congested gcell edges left by the $route"
  } else {
    puts "groute: no congestion report, so no gcell edge is left congested by the $route"
  }
}
set congestion_report $build_dir/reports/9_groute_congestion.rpt
route_and_count $congestion_report "global route" -verbose

# Repair antennas with diodes, then check what is left
repair_antennas $antenna_diode
check_placement -verbose
set antennas [check_antennas -report_file $build_dir/reports/9_groute_antennas.rpt]
puts "groute: $antennas antenna violations left on the global routes"

# Repair hold again in both modes, as the routes lengthen the clock wires
# unevenly, and setup after it where it misses the margin; then reroute what
# the repairs touched. The reroute takes some nets round the congestion,
# which the repair did not see: on the trial outline setup went from -0.20 ns
# after the repair to -0.52 ns. Further rounds of repair and reroute made it
# worse (-0.74 and -1.73 ns), and so did a fresh global route (-1.98 ns).
source flow/prx_top/modes.tcl
estimate_parasitics -global_routing
puts [format "groute: setup WNS %.3f ns, hold WNS %.3f ns on the global routes" [sta::worst_slack -max] [sta::worst_slack -min]]
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $result_master} {
    foreach pin $result_clock_pins {
      lappend sram_clock_pins [get_pins "[$inst getName]/$pin"]
    }
  }
}
proc repair_and_reroute {round} {
  global sram_clock_pins hold_uncertainty macro_hold_margin hold_margin groute_setup_margin
  global_route -start_incremental
  set_clock_uncertainty -hold [expr {$hold_uncertainty + $macro_hold_margin - $hold_margin}] $sram_clock_pins
  repair_timing -hold -hold_margin $hold_margin
  unset_clock_uncertainty -hold $sram_clock_pins
  if {[sta::worst_slack -max] < $groute_setup_margin} {
    repair_timing -setup -skip_pin_swap -skip_buffer_removal -setup_margin $groute_setup_margin
  }
  uplevel #0 {source flow/scan_enable.tcl}
  adopt_fenced_cells
  detailed_placement
  check_placement -verbose
  puts [format "groute: setup WNS %.3f ns, hold WNS %.3f ns after the %s" [sta::worst_slack -max] [sta::worst_slack -min] $round]
  global_route -end_incremental
  estimate_parasitics -global_routing
}
repair_and_reroute repairs

# Route afresh on the repaired netlist and repair once more. On the compact
# outline the reroute of the nets that the repairs touched sent a CORDIC net
# round the stacks, from -0.574 to -4.897 ns, and a fresh route with a second
# round of repairs gave -0.929 ns (run fresh-a5-11, on top-a5-11's route).
if {$groute_fresh_reroute} {
  route_and_count $congestion_report "fresh route"
  repair_antennas $antenna_diode
  set antennas [check_antennas -report_file $build_dir/reports/9_groute_antennas.rpt]
  puts "groute: $antennas antenna violations left on the fresh routes"
  estimate_parasitics -global_routing
  puts [format "groute: setup WNS %.3f ns, hold WNS %.3f ns on the fresh routes" [sta::worst_slack -max] [sta::worst_slack -min]]
  repair_and_reroute "second repairs"
}

set build $build_dir
set stage 9_groute
source flow/timing.tcl
write_db $build_dir/9_groute.odb
