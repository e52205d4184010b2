# Top-level scan stitching

set stage_input 6_dplace.odb
set read_constraints 1
source flow/prx_top/load.tcl
source flow/prx_top/backend.tcl
source flow/prx_top/wires.tcl
set_thread_count $place_threads
set_routing_layers -signal $signal_layers
set db [ord::get_db]

# read the partition chains' lengths
source flow/prx_top/part_chains.tcl

# collect the top's scan flops with their centres
set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL" || [$inst findITerm SCE] eq "NULL"} {
    continue
  }
  set box [$inst getBBox]
  lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set chain_count [llength [get_ports scan_in*]]
if {$chain_count != 4 * $part_chains} {
  error "stitch: $chain_count scan inputs for four partitions of $part_chains chains"
}

# Give each chain an equal slice of the top's flops, west to east, so that
# chain 2p + c follows partition p's chain c with the flops north of it.
set by_x [lsort -integer -index 1 $flops]
set flop_count [llength $by_x]
set slices {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $flop_count / $chain_count}]
  set last [expr {($chain + 1) * $flop_count / $chain_count - 1}]
  lappend slices [lrange $by_x $first $last]
}

# Order a slice from the given point by always taking the nearest flop left,
# searched in tiles of the slice
proc nearest_order {slice start_x start_y tile} {
  set tiles [dict create]
  foreach flop $slice {
    dict lappend tiles "[expr {[lindex $flop 1] / $tile}],[expr {[lindex $flop 2] / $tile}]" $flop
  }
  set order {}
  set x $start_x
  set y $start_y
  set left [llength $slice]
  while {$left} {
    set best ""
    set best_distance 0
    for {set ring 0} {$best eq "" || $ring <= 1} {incr ring} {
      set cx [expr {$x / $tile}]
      set cy [expr {$y / $tile}]
      for {set i [expr {$cx - $ring}]} {$i <= $cx + $ring} {incr i} {
        for {set j [expr {$cy - $ring}]} {$j <= $cy + $ring} {incr j} {
          if {abs($i - $cx) != $ring && abs($j - $cy) != $ring} {
            continue
          }
          if {![dict exists $tiles "$i,$j"]} {
            continue
          }
          foreach flop [dict get $tiles "$i,$j"] {
            set distance [expr {abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y)}]
            if {$best eq "" || $distance < $best_distance} {
              set best $flop
              set best_distance $distance
              set best_tile "$i,$j"
            }
          }
        }
      }
      if {$ring > 2000} {
        error "stitch: no flop left near [expr {$x / 1000}] [expr {$y / 1000}]"
      }
    }
    lappend order [lindex $best 0]
    set members [dict get $tiles $best_tile]
    set members [lreplace $members [lsearch -exact $members $best] [lsearch -exact $members $best]]
    dict set tiles $best_tile $members
    set x [lindex $best 1]
    set y [lindex $best 2]
    incr left -1
  }
  return $order
}

# Find the cell at the root of a flop's clock, through the buffers and
# clock gates in front of it
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set cell [$driver getInst]
    set master_name [[$cell getMaster] getName]
    if {[regexp {^sg13g2_buf_} $master_name]} {
      set net [[$cell findITerm A] getNet]
    } elseif {[regexp {^sg13g2_s?lgcp_} $master_name]} {
      set net [[$cell findITerm CLK] getNet]
    } else {
      return [$cell getName]
    }
  }
  return ""
}

# take out the buffers that placement put between each partition's scan
# output and its port buffer, which the chain replaces
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}
set between {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port_buffer [[[[$block findBTerm "scan_out\[$chain\]"] getNet] getFirstOutput] getInst]
  set part [$block findInst "u_part[expr {$chain / $part_chains}]"]
  set net [[$part findITerm "scan_out\[[expr {$chain % $part_chains}]\]"] getNet]
  while {$net ne "NULL"} {
    set next NULL
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && $inst ne $port_buffer && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        lappend between [$inst getName]
        set next [output_net $inst]
      }
    }
    set net $next
  }
}
if {[llength $between]} {
  remove_buffers {*}$between
}
puts "stitch: [llength $between] buffers taken out between the partitions' scan outputs and their ports"

# Wire each chain: the partition's scan output, then the slice's flops, then
# the scan output port's buffer
source flow/scan_chains.tcl
set buffer_master [$db findMaster $scan_port_buffer]
set report [open $build_dir/reports/scan_chains.rpt w]
set lengths {}
set tile [expr {round($scan_search_tile * $dbu)}]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set part [$block findInst "u_part[expr {$chain / $part_chains}]"]
  set part_chain [expr {$chain % $part_chains}]
  set part_output [$part findITerm "scan_out\[$part_chain\]"]
  set chain_net [$part_output getNet]
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set port_buffer [[$port_net getFirstOutput] getInst]
  if {$chain_net eq "NULL" || ![string match sg13g2_buf_* [[$port_buffer getMaster] getName]]} {
    error "stitch: scan_out\[$chain\] is not driven through a port buffer from [$part getName]"
  }
  [$port_buffer findITerm A] disconnect
  # end the chain on the clk_smp flop nearest its port, which the scan
  # output's constraint takes, and order the rest from the partition's pin
  lassign [$part_output getAvgXY] found start_x start_y
  set port_pin [lindex [[$block findBTerm "scan_out\[$chain\]"] getBPins] 0]
  set port_x [[$port_pin getBBox] xMin]
  set port_y [[$port_pin getBBox] yMin]
  set slice [lindex $slices $chain]
  set last ""
  foreach flop $slice {
    if {[clock_root [lindex $flop 0]] ne $scan_last_clock_root} {
      continue
    }
    set distance [expr {abs([lindex $flop 1] - $port_x) + abs([lindex $flop 2] - $port_y)}]
    if {$last eq "" || $distance < $last_distance} {
      set last $flop
      set last_distance $distance
    }
  }
  if {$last eq ""} {
    error "stitch: chain $chain has no flop behind $scan_last_clock_root to end on"
  }
  set slice [lreplace $slice [lsearch -exact $slice $last] [lsearch -exact $slice $last]]
  set order [nearest_order $slice [expr {round($start_x)}] [expr {round($start_y)}] $tile]
  lappend order [lindex $last 0]

  set start [list [expr {round($start_x)}] [expr {round($start_y)}]]
  lassign [wire_chain $chain $chain_net $order $start $buffer_master [expr {$scan_hop_buffer_length * $dbu}]] chain_net wire hop_buffers
  [$port_buffer findITerm A] connect $chain_net

  set length [expr {[dict get $part_lengths $part_chain] + [llength $order]}]
  lappend lengths $length
  puts $report [format "chain %d: %d flops, scan_in\[%d\] through %s chain %d (%d) and %d top flops to scan_out\[%d\], %.0f um flop to flop, %d hop buffers" \
    $chain $length $chain [$part getName] $part_chain [dict get $part_lengths $part_chain] [llength $order] $chain \
    [expr {double($wire) / $dbu}] $hop_buffers]
}

# Walk each chain from its partition's scan output to the scan output
# port, and check that the chains hold every top register but the listed
# exceptions, and are balanced
set walked {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set part [$block findInst "u_part[expr {$chain / $part_chains}]"]
  set part_output [$part findITerm "scan_out\[[expr {$chain % $part_chains}]\]"]
  lassign [scan_walk stitch [$part_output getNet] "scan_out\[$chain\]"] order ended
  if {!$ended} {
    error "stitch: chain $chain ends after [llength $order] top flops without reaching scan_out\[$chain\]"
  }
  lappend walked {*}$order
}
check_chains_hold stitch $block $walked $scan_exceptions
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
set imbalance [expr {100.0 * ($longest - $shortest) / $shortest}]
puts $report [format "balance: %d to %d flops, %.2f%% apart (limit %.0f%%)" $shortest $longest $imbalance $scan_balance_pct]
close $report
puts [exec cat $build_dir/reports/scan_chains.rpt]
if {$imbalance > $scan_balance_pct} {
  error "stitch: chains differ by [format %.1f $imbalance]%"
}

# repair the slew and fanout that the chain wires add, keep the scan enable
# tree within the fanout limit, then legalize
global_connect
source flow/prx_top/electrical.tcl
repair_electrical -placement $place_slew_margin $place_cap_margin
source flow/scan_enable.tcl
adopt_fenced_cells
detailed_placement
check_placement -verbose

set build $build_dir
set stage 7_stitch
source flow/report.tcl
write_db $build_dir/7_stitch.odb
