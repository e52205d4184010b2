# Top-level clock trees

set stage_input 7_stitch.odb
set read_constraints 1
source flow/prx_top/load.tcl
source flow/prx_top/backend.tcl
source flow/prx_top/wires.tcl
source flow/prx_top/electrical.tcl
source flow/prx_top/levels.tcl
set_thread_count $place_threads
set_routing_layers -signal $signal_layers
set db [ord::get_db]

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Take the result buffer's clock pins off their net, so that the tree builder
# balances the registers and the partitions' clock pins alone and puts no SRAM
# on a tree of its own
set smp_root [output_net [$block findInst $smp_clock_root]]
set macro_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $result_master} {
    continue
  }
  foreach pin $result_clock_pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] ne $smp_root} {
      error "cts: [$inst getName]/$pin is not on the clk_smp root net"
    }
    lappend macro_pins [list $inst $iterm]
    $iterm disconnect
  }
}
puts "cts: [llength $macro_pins] result-buffer clock pins taken off the tree"

# Build one tree from tck through the clock muxes, which in scan shift
# carries every register, of buffers alone and with no copies of the muxes.
# The muxes' functional inputs then get short trees of their own, so each of
# clk_smp and clk_sys reaches its registers through the branch below its mux
# and the shift paths between the branches stay balanced. Each partition's
# clock pin is met early by the insertion delay of its timing view.
clock_tree_synthesis -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter -max_skew $cts_max_skew -no_gate_clones -no_inverters

# Walk the clk_smp tree through its buffers and note each net that drives
# register clock pins
set smp_root [output_net [$block findInst $smp_clock_root]]
set tree_nets [list $smp_root]
set leaves {}
for {set index 0} {$index < [llength $tree_nets]} {incr index} {
  set net [lindex $tree_nets $index]
  set register_loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      set out [output_net $inst]
      if {$out ne "NULL"} {
        lappend tree_nets $out
      }
    } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
      incr register_loads
    }
  }
  if {$register_loads} {
    lappend leaves $net
  }
}

# The SRAMs hang first on leaves whose registers are clocked up to 0.25 ns
# before the median leaf, so that the buffer beside the SRAM brings them to it. The
# tree's depth runs from 7 to 23 buffers, and the nearest leaf with room,
# beside a partition's early clock pin, clocked an SRAM 0.85 ns early.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set leaf_arrival [dict create]
foreach net $leaves {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
      dict set leaf_arrival $net [get_property [get_pins "[[$iterm getInst] getName]/CLK"] arrival_max_rise]
      break
    }
  }
}
set sorted_arrivals [lsort -real [dict values $leaf_arrival]]
set register_median [lindex $sorted_arrivals [expr {[llength $sorted_arrivals] / 2}]]
puts [format "cts: %d nets on the clk_smp tree, %d leaves, median arrival %.3f ns (%.3f to %.3f)" \
  [llength $tree_nets] [llength $leaves] $register_median [lindex $sorted_arrivals 0] [lindex $sorted_arrivals end]]

# Offer the nets that drive the leaf buffers as well, timed at their loads.
# Near the strip's ends every leaf arrives after the median, and the buffer
# beside an SRAM then clocked it 0.2 ns after its registers.
set candidates $leaves
if {$macro_hang_on_branches} {
  foreach net [lrange $tree_nets 1 end] {
    if {[lsearch -exact $leaves $net] >= 0} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]
          && [lsearch -exact $leaves [output_net $inst]] >= 0} {
        dict set leaf_arrival $net [get_property [get_pins "[$inst getName]/A"] arrival_max_rise]
        lappend candidates $net
        break
      }
    }
  }
}

# Hang each SRAM on the register tree: a buffer beside its clock pins, fed
# from the nearest net at registers that has room, so that its clock arrives
# with its registers' clock
proc input_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}
set buffer_master [$db findMaster $macro_clock_buffer]
set hung [dict create]
foreach entry $macro_pins {
  lassign $entry inst iterm
  if {[dict exists $hung [$inst getName]]} {
    $iterm connect [dict get $hung [$inst getName]]
    continue
  }
  # Take the nearest leaf with room in the first window of arrivals that has
  # one within reach. In one run the nearest leaf of the first window stood
  # 640 um from result macro 3, which then read its data 0.6 ns late.
  lassign [$iterm getAvgXY] found pin_x pin_y
  foreach window [list [list -$macro_leaf_lead 0.0] [list -$macro_leaf_lead $macro_leaf_lead] \
      [list [expr {-2.0 * $macro_leaf_lead}] $macro_leaf_lead]] {
    lassign $window low high
    set best ""
    foreach net $candidates {
      set offset [expr {[dict get $leaf_arrival $net] - $register_median}]
      if {$offset < $low || $offset > $high || [input_count $net] >= $cts_cluster_size} {
        continue
      }
      lassign [[$net getFirstOutput] getAvgXY] found leaf_x leaf_y
      set distance [expr {abs($leaf_x - $pin_x) + abs($leaf_y - $pin_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    if {$best ne "" && $best_distance <= $macro_leaf_reach * $dbu} {
      break
    }
  }
  if {$best eq ""} {
    error "cts: no register net of the clk_smp tree has room for [$inst getName]"
  }
  set name [string map {. _ \\ {} \[ _ \] _} [$inst getName]]
  set buffer [odb::dbInst_create $block $buffer_master "clock_${name}"]
  set macro_net [odb::dbNet_create $block "clock_${name}_net"]
  $macro_net setSigType CLOCK
  # set it beyond the keep-out on the pin side, north of a mirrored macro
  set side [expr {[$inst getOrient] eq "MX" ? 1 : -1}]
  $buffer setLocation [expr {round($pin_x)}] [expr {round($pin_y) + $side * round($result_pin_keep_out * $dbu)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $best
  [$buffer findITerm X] connect $macro_net
  $iterm connect $macro_net
  dict set hung [$inst getName] $macro_net
  puts [format "cts: %s hangs on %s, %.1f um away, %+.3f ns from the median" [$inst getName] [$best getName] \
    [expr {double($best_distance) / $dbu}] [expr {[dict get $leaf_arrival $best] - $register_median}]]
}
adopt_fenced_cells
detailed_placement

# Bring each partition's registers to the top registers' mean arrival. The
# tree builder meets a partition's clock pin early by the latest insertion of
# its view, and the first routed top clocked the partitions' registers 0.31 to
# 0.38 ns before the top's mean at the slow corner. The partition's own run
# gives the mean arrival at its registers from its clock pin; buffers ahead of
# the pin delay it, one at a time, until the registers come within half a
# buffer of the top's mean.
set part_mean [part_register_mean]
estimate_parasitics -placement
set top_mean [top_register_mean]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $part_master} {
    continue
  }
  set name [$inst getName]
  set added 0
  while 1 {
    set offset [part_clock_offset $name $part_mean $top_mean]
    if {$offset > -$part_clock_step / 2 || $added >= $part_clock_buffers_max} {
      break
    }
    delay_part_clock $inst
    incr added
    estimate_parasitics -placement
  }
  puts [format "cts: %s/%s with %d delay buffers, registers %+.3f ns from the top's mean of %.3f ns" \
    $name $clock_pin $added $offset $top_mean]
}
adopt_fenced_cells
detailed_placement

# Port budgets now count from the registers' mean arrival
set ::clock_tree_built 1
source flow/prx_top/modes.tcl
estimate_parasitics -placement

# Repair setup, then hold in both modes with a wider margin into the SRAMs,
# whose hold times at the slow corner reach 0.95 ns
repair_timing -setup -skip_pin_swap -setup_margin $cts_setup_margin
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
source flow/scan_enable.tcl
adopt_fenced_cells
detailed_placement
optimize_mirroring
check_placement -verbose

# Clock arrival and spread, then timing
set build $build_dir
set stage 8_cts
source flow/prx_top/clocks.tcl
source flow/report.tcl
report_clock_skew >> $build_dir/reports/8_cts.rpt
write_db $build_dir/8_cts.odb
