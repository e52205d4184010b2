# Scan chain stitching

set previous 6_dplace
source flow/load.tcl
source flow/$level/backend.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Collect the scan flops with their centres
set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL" || [$inst findITerm SCE] eq "NULL"} {
    continue
  }
  set box [$inst getBBox]
  lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set flop_count [llength $flops]
if {$flop_count < $scan_chains} {
  error "stitch: only $flop_count scan flops for $scan_chains chains"
}

# Split the flops into one slice per chain, west to east, of equal count
set slices {}
set by_x [lsort -integer -index 1 $flops]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * $flop_count / $scan_chains}]
  set last [expr {($chain + 1) * $flop_count / $scan_chains - 1}]
  lappend slices [lrange $by_x $first $last]
}

# Order each slice along a Hilbert curve over its own box, from the box's
# north-east corner to its north-west corner, so that both ends of a chain lie
# on the north edge with the scan ports and the chain crosses the macro
# columns only a few times
proc hilbert_index {side u v} {
  set index 0
  for {set step [expr {$side / 2}]} {$step > 0} {set step [expr {$step / 2}]} {
    set ru [expr {($u & $step) > 0}]
    set rv [expr {($v & $step) > 0}]
    set index [expr {$index + $step * $step * ((3 * $ru) ^ $rv)}]
    if {!$rv} {
      if {$ru} {
        set u [expr {$side - 1 - $u}]
        set v [expr {$side - 1 - $v}]
      }
      lassign [list $v $u] u v
    }
  }
  return $index
}
set side [expr {1 << $scan_curve_order}]
set chains {}
foreach slice $slices {
  set xs [lmap flop $slice {lindex $flop 1}]
  set ys [lmap flop $slice {lindex $flop 2}]
  set east [tcl::mathfunc::max {*}$xs]
  set west [tcl::mathfunc::min {*}$xs]
  set north [tcl::mathfunc::max {*}$ys]
  set south [tcl::mathfunc::min {*}$ys]
  set keyed {}
  foreach flop $slice {
    set u [expr {min($side - 1, int(double($east - [lindex $flop 1]) / ($east - $west + 1) * $side))}]
    set v [expr {min($side - 1, int(double($north - [lindex $flop 2]) / ($north - $south + 1) * $side))}]
    lappend keyed [list [hilbert_index $side $u $v] [lindex $flop 0]]
  }
  lappend chains [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}]
}

# Return the net of a port
proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "stitch: no port $name"
  }
  return [$bterm getNet]
}

# Wire each chain: scan_in through a new buffer, flop to flop, then the last
# flop into the scan_out port buffer in place of its tie
source flow/scan_chains.tcl
set buffer_master [$db findMaster $scan_port_buffer]
set report [open $build/reports/scan_chains.rpt w]
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set order [lindex $chains $chain]

  # Scan input buffer beside the port
  set in_net [port_net "scan_in\[$chain\]"]
  set in_pin [lindex [[$block findBTerm "scan_in\[$chain\]"] getBPins] 0]
  set in_box [lindex [$in_pin getBoxes] 0]
  set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  $buffer setLocation [$in_box xMin] [expr {[[$block getCoreArea] yMax] - $row_height}]
  $buffer setPlacementStatus PLACED
  set chain_net [odb::dbNet_create $block "scan_chain_${chain}_in"]
  [$buffer findITerm A] connect $in_net
  [$buffer findITerm X] connect $chain_net

  # Flop to flop
  lassign [wire_chain $chain $chain_net $order "" $buffer_master [expr {$scan_hop_buffer_length * $dbu}]] chain_net wire hop_buffers

  # Scan output buffer, which the synthesized netlist ties low
  set out_net [port_net "scan_out\[$chain\]"]
  set driver [$out_net getFirstOutput]
  if {$driver eq "NULL"} {
    error "stitch: scan_out\[$chain\] has no driver"
  }
  set out_buffer [$driver getInst]
  set tie_net [[$out_buffer findITerm A] getNet]
  [$out_buffer findITerm A] disconnect
  [$out_buffer findITerm A] connect $chain_net
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbNet_destroy $tie_net
    odb::dbInst_destroy $tie
  }

  lappend lengths [llength $order]
  puts $report [format "chain %d: %d flops, scan_in\[%d\] to scan_out\[%d\], %s first, %s last, %.0f um flop to flop, %d hop buffers" \
    $chain [llength $order] $chain $chain [[lindex $order 0] getName] [[lindex $order end] getName] [expr {double($wire) / $dbu}] $hop_buffers]
}

# Walk each chain from its scan input to its scan output, and check that
# the chains hold every register but the listed exceptions, and are balanced
set walked {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lassign [scan_walk stitch [port_net "scan_in\[$chain\]"] "scan_out\[$chain\]"] order ended
  if {!$ended} {
    error "stitch: chain $chain ends after [llength $order] flops without reaching scan_out\[$chain\]"
  }
  lappend walked {*}$order
}
check_chains_hold stitch $block $walked $scan_exceptions
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
set imbalance [expr {100.0 * ($longest - $shortest) / $shortest}]
puts $report [format "balance: %d to %d flops, %.2f%% apart (limit %.0f%%)" $shortest $longest $imbalance $scan_balance_pct]
if {$imbalance > $scan_balance_pct} {
  error "stitch: chains differ by [format %.1f $imbalance]%"
}

# No plain flop in a chain, so none ends on a synchronizer's first stage
foreach order $chains {
  set last [lindex $order end]
  foreach {pattern because} $scan_exceptions {
    if {[regexp $pattern [string map {\\ {}} [$last getName]]]} {
      error "stitch: a chain ends on [$last getName], $because"
    }
  }
}
close $report
puts [exec cat $build/reports/scan_chains.rpt]

# Repair the slew and fanout that the chain wires add, then legalize
global_connect
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

# scan_en must reach every scan enable through buffers and an even number
# of inverters, with no net of the tree over the fanout limit
set enable_net [[$block findBTerm scan_en] getNet]
set tree [dict create [$enable_net getId] 0]
set front [list $enable_net]
set tree_cells 0
while {[llength $front]} {
  set next {}
  foreach net $front {
    set inverted [dict get $tree [$net getId]]
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      incr loads
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[string match sg13g2_buf_* $master_name] || [string match sg13g2_inv_* $master_name]} {
        set out_net NULL
        foreach candidate [$inst getITerms] {
          if {[$candidate isOutputSignal]} {
            set out_net [$candidate getNet]
          }
        }
        if {$out_net ne "NULL" && ![dict exists $tree [$out_net getId]]} {
          dict set tree [$out_net getId] [expr {$inverted ^ [string match sg13g2_inv_* $master_name]}]
          lappend next $out_net
          incr tree_cells
        }
      }
    }
    if {$loads > $scan_enable_fanout} {
      error "stitch: scan enable net [$net getName] drives $loads inputs"
    }
  }
  set front $next
}
set wrong 0
foreach flop $flops {
  set net [[[lindex $flop 0] findITerm SCE] getNet]
  if {$net eq "NULL" || ![dict exists $tree [$net getId]] || [dict get $tree [$net getId]]} {
    incr wrong
  }
}
if {$wrong} {
  error "stitch: $wrong scan enables are not driven by scan_en through its buffer tree"
}
puts "stitch: scan_en reaches $flop_count scan enables through $tree_cells buffers and inverters"

set stage 7_stitch
source flow/report.tcl
write_db $build/7_stitch.odb
