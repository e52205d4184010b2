# Faults for the flow's self-checks

set fault $::env(PRX_FAULT)
set input $::env(PRX_FAULT_INPUT)
set output $::env(PRX_FAULT_OUTPUT)
read_db $input
set block [ord::get_db_block]
set db [ord::get_db]
puts "flow_faults: $fault on $input"

# Collect the scan flops in database order
set scan_flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL" && [$inst findITerm SCE] ne "NULL"} {
    lappend scan_flops $inst
  }
}

# Keep the given scan flops and delete every other one
proc keep_scan_flops {keep} {
  global scan_flops
  set removed 0
  foreach inst $scan_flops {
    if {[lsearch -exact $keep $inst] < 0} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  puts "flow_faults: $removed scan flops deleted, [llength $keep] kept"
}

# Return the eastmost scan flop
proc eastmost {flops} {
  set best ""
  foreach inst $flops {
    set x [lindex [$inst getLocation] 0]
    if {$best eq "" || $x > $best_x} {
      set best $inst
      set best_x $x
    }
  }
  return $best
}

# Return the first scan flop whose scan input is on a net
proc chained_flop {} {
  global scan_flops
  foreach inst $scan_flops {
    if {[[$inst findITerm SCD] getNet] ne "NULL"} {
      return $inst
    }
  }
  error "flow_faults: no scan flop has its scan input connected"
}

# Put an instance of another master in the place of a cell, under its name,
# on the nets of the pins that both masters have
proc swap_master {old master_name} {
  global block db
  set name [$old getName]
  set location [$old getLocation]
  set orient [$old getOrient]
  set nets {}
  foreach iterm [$old getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $old
  set new [odb::dbInst_create $block [$db findMaster $master_name] $name]
  $new setOrient $orient
  $new setLocation {*}$location
  $new setPlacementStatus PLACED
  dict for {pin net} $nets {
    set iterm [$new findITerm $pin]
    if {$iterm ne "NULL"} {
      $iterm connect $net
    }
  }
  return $new
}

switch $fault {
  stitch_few_flops {
    # Leave a single scan flop for the two chains
    keep_scan_flops [lrange $scan_flops 0 0]
  }
  stitch_balance {
    # Leave three scan flops, so that the chains get one and two
    keep_scan_flops [lrange $scan_flops 0 2]
  }
  stitch_no_port {
    # Delete the second scan input port
    set bterm [$block findBTerm "scan_in\[1\]"]
    odb::dbBTerm_destroy $bterm
  }
  stitch_out_driver {
    # Take the port buffer of scan_out[0] off its net
    set net [[$block findBTerm "scan_out\[0\]"] getNet]
    [$net getFirstOutput] disconnect
  }
  stitch_sync_end {
    # Swap the reset synchronizer's first stage for its scan twin, as a
    # scan swap that missed its exception would, and keep one scan flop east
    # of it, so that it ends the west chain
    set old [$block findInst {u_reset_sync.stage\[0\]$_DFF_PN0_}]
    if {$old eq "NULL"} {
      error "flow_faults: no first stage of the reset synchronizer"
    }
    set keep [eastmost $scan_flops]
    keep_scan_flops [list $keep]
    set twin [swap_master $old sg13g2_sdfrbpq_1]
    puts "flow_faults: [$twin getName] is a scan flop, [$keep getName] is kept east of it"
  }
  stitch_plain_flop {
    # Put a plain flop in the place of one scan flop, as a scan swap that
    # missed it would leave it
    set old [lindex $scan_flops 0]
    set master_name [string map {sg13g2_sd sg13g2_d} [[$old getMaster] getName]]
    set plain [swap_master $old $master_name]
    puts "flow_faults: [$plain getName] is a plain $master_name"
  }
  stitch_shared_output {
    # Drive the output net of one scan flop from a second one as well, so
    # that the flops that follow them in the chains share a scan input net
    set first [lindex $scan_flops 0]
    set second [lindex $scan_flops 1]
    [$second findITerm Q] disconnect
    [$second findITerm Q] connect [[$first findITerm Q] getNet]
    puts "flow_faults: [$second getName] drives the output net of [$first getName]"
  }
  stitch_enable_fanout {
    # Move nine scan enables onto the scan_en port's net and forbid repairs
    # on it, so that the net keeps more loads than the limit
    set net [[$block findBTerm scan_en] getNet]
    foreach inst [lrange $scan_flops 0 8] {
      set pin [$inst findITerm SCE]
      $pin disconnect
      $pin connect $net
    }
    $net setDoNotTouch 1
  }
  stitch_enable_open {
    # Leave one scan enable unconnected
    [[lindex $scan_flops 0] findITerm SCE] disconnect
  }
  finish_inverted {
    # Put an inverter into one flop's scan input
    set inst [chained_flop]
    set pin [$inst findITerm SCD]
    set net [$pin getNet]
    set inverter [odb::dbInst_create $block [$db findMaster sg13g2_inv_1] flow_fault_inverter]
    set inverted [odb::dbNet_create $block flow_fault_inverted]
    $pin disconnect
    [$inverter findITerm A] connect $net
    [$inverter findITerm Y] connect $inverted
    $pin connect $inverted
    puts "flow_faults: [$inst getName] takes its scan input through flow_fault_inverter"
  }
  finish_break {
    # Take one flop's scan input off its chain
    set inst [chained_flop]
    [$inst findITerm SCD] disconnect
    puts "flow_faults: [$inst getName] has its scan input open"
  }
  finish_loop {
    # Find the first flop of chain 0 through the buffers of scan_in[0], and
    # drive its own scan input net from its output, so that the chain comes
    # back to it
    set first ""
    set front [list [[$block findBTerm "scan_in\[0\]"] getNet]]
    while {$first eq "" && [llength $front]} {
      set next {}
      foreach net $front {
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} {
            continue
          }
          set inst [$iterm getInst]
          if {[[$iterm getMTerm] getName] eq "SCD"} {
            set first $inst
          } elseif {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            lappend next [[$inst findITerm X] getNet]
          }
        }
      }
      set front $next
    }
    if {$first eq ""} {
      error "flow_faults: scan_in\[0\] reaches no scan input"
    }
    set scan_net [[$first findITerm SCD] getNet]
    [$first findITerm Q] disconnect
    [$first findITerm Q] connect $scan_net
    puts "flow_faults: [$first getName] drives its own scan input net [$scan_net getName]"
  }
  finish_stray_flop {
    # Add a scan flop that no chain holds
    odb::dbInst_create $block [$db findMaster sg13g2_sdfrbpq_1] flow_fault_flop
  }
  finish_fanout {
    # Hang nine more loads on the scan_en port's net
    set net [[$block findBTerm scan_en] getNet]
    for {set load 0} {$load < 9} {incr load} {
      set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_1] flow_fault_load_$load]
      [$buffer findITerm A] connect $net
    }
  }
  finish_part_input {
    # Take the top's scan_in[0] off the first partition's scan input
    set pin [[$block findInst u_part0] findITerm "scan_in\[0\]"]
    $pin disconnect
  }
  finish_port_inverted {
    # Put an inverter between the port buffer of scan_out[0] and its port
    set net [[$block findBTerm "scan_out\[0\]"] getNet]
    set driver [$net getFirstOutput]
    set inverter [odb::dbInst_create $block [$db findMaster sg13g2_inv_1] flow_fault_inverter]
    set buffered [odb::dbNet_create $block flow_fault_buffered]
    $driver disconnect
    $driver connect $buffered
    [$inverter findITerm A] connect $buffered
    [$inverter findITerm Y] connect $net
  }
  default {
    error "flow_faults: unknown fault $fault"
  }
}

write_db $output
puts "flow_faults: wrote $output"
