# Clock tree

set previous 7_stitch
source flow/load.tcl
source flow/$level/backend.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Take the macros' clock pins off their net, so that the tree builder
# balances the registers alone and puts no macro on a tree of its own
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin $macro_clock_pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "cts: [$inst getName]/$pin is not connected"
    }
    lappend macro_pins [list $inst $iterm [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
puts "cts: [llength $macro_pins] macro clock pins taken off the tree"

# Build the tree with leaf clusters no larger than the fanout limit
clock_tree_synthesis -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter

# Return the output net of an instance, and the input count of a net
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}
proc input_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# Walk the clock tree through its buffers from the clock port, and note each
# leaf buffer, which drives register clock pins
set root [[$block findBTerm $clock_port] getNet]
set tree_nets [list $root]
set leaves {}
for {set index 0} {$index < [llength $tree_nets]} {incr index} {
  set net [lindex $tree_nets $index]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match sg13g2_inv_* $master_name]} {
      error "cts: the tree holds an inverter, [$inst getName]"
    }
    if {![string match sg13g2_buf_* $master_name]} {
      continue
    }
    set out [output_net $inst]
    if {$out eq "NULL"} {
      continue
    }
    lappend tree_nets $out
    foreach load [$out getITerms] {
      if {[$load isInputSignal] && [[$load getMTerm] getName] eq "CLK"} {
        lappend leaves $iterm
        break
      }
    }
  }
}
puts "cts: [llength $tree_nets] nets on the tree of $clock_port, [llength $leaves] leaf buffers"

# Advance the clock of the listed registers: each clock pin moves up the
# tree to the input net of its leaf buffer's parent, which it reaches one
# buffer stage earlier for each level
set advanced [dict create]
foreach inst [$block getInsts] {
  set clock_iterm [$inst findITerm CLK]
  if {$clock_iterm eq "NULL" || [$clock_iterm getNet] eq "NULL"} {
    continue
  }
  set matched ""
  foreach pattern $early_clock_registers {
    if {[regexp $pattern [string map {\\ {}} [$inst getName]]]} {
      set matched $pattern
    }
  }
  if {$matched eq ""} {
    continue
  }
  set net [$clock_iterm getNet]
  set step 0
  while {$step < $early_clock_levels || [input_count $net] >= $cts_cluster_size} {
    # A net that is full at the planned level passes the pin one level
    # further up, which clocks the register a buffer stage earlier still.
    if {$step > $early_clock_levels} {
      error "cts: no net within [expr {$early_clock_levels + 1}] levels above [$inst getName] has room for its clock"
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      error "cts: the clock of [$inst getName] has no buffer $step levels up"
    }
    set net [[[$driver getInst] findITerm A] getNet]
    incr step
  }
  $clock_iterm disconnect
  $clock_iterm connect $net
  puts "cts: [$inst getName] clocked from [$net getName], $step levels up"
  dict incr advanced $matched
}
foreach pattern $early_clock_registers {
  if {![dict exists $advanced $pattern]} {
    error "cts: no register matches $pattern"
  }
}

# Hold the tree's cells where they stand. The repairs below otherwise move
# them while they make room, which spread the registers' arrivals from 94 ps
# to 250 ps in one run.
set tree_cells 0
foreach net $tree_nets {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    [$driver getInst] setPlacementStatus FIRM
    incr tree_cells
  }
}
puts "cts: $tree_cells cells of the clock tree held in place"

# Hang each macro on the register tree: a buffer beside the leaf buffer
# nearest its clock pins, on that leaf buffer's input net, so that the
# macro's clock arrives with its registers' clock
set buffer_master [$db findMaster $macro_clock_buffer]
set done {}
foreach entry $macro_pins {
  lassign $entry inst iterm net_name
  if {[dict exists $done [$inst getName]]} {
    $iterm connect [dict get $done [$inst getName]]
    continue
  }
  if {$net_name ne [$root getName]} {
    error "cts: [$inst getName] was clocked by $net_name, not by $clock_port"
  }
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 0
  set best_leaf ""
  foreach leaf $leaves {
    set net [$leaf getNet]
    if {[input_count $net] >= $cts_cluster_size} {
      continue
    }
    lassign [$leaf getAvgXY] found leaf_x leaf_y
    set distance [expr {abs($leaf_x - $pin_x) + abs($leaf_y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
      set best_leaf $leaf
    }
  }
  if {$best eq ""} {
    error "cts: no net beside a leaf buffer has room for [$inst getName]"
  }
  set name [string map {. _ \\ {} \[ _ \] _} [$inst getName]]
  set buffer [odb::dbInst_create $block $buffer_master "clock_${name}"]
  set macro_net [odb::dbNet_create $block "clock_${name}_net"]
  $macro_net setSigType CLOCK
  $buffer setLocation {*}[[$best_leaf getInst] getLocation]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $best
  [$buffer findITerm X] connect $macro_net
  $iterm connect $macro_net
  dict set done [$inst getName] $macro_net
  puts [format "cts: %s hangs on %s, %.1f um away" [$inst getName] [$best getName] [expr {double($best_distance) / $dbu}]]
}
detailed_placement
foreach macro_net [dict values $done] {
  [[$macro_net getFirstOutput] getInst] setPlacementStatus FIRM
}

# Port budgets now count from the registers' mean arrival
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc constraints/$level.sdc

# Repair setup, with pin swaps and rebuilt logic as at placement
repair_timing -setup -setup_margin $cts_setup_margin

source flow/hold.tcl
source flow/scan_enable.tcl
detailed_placement
optimize_mirroring
check_placement -verbose

# Clock arrival, slew and fanout, then timing
set stage 8_cts
source flow/clocks.tcl
source flow/report.tcl
report_clock_skew >> $build/reports/8_cts.rpt
write_db $build/8_cts.odb
