# Clock levels of the top's registers and the partitions

# Mean clk_smp arrival at the top's own registers, clock gates left out
proc top_register_mean {} {
  global result_master part_master
  set total 0.0
  set count 0
  foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] in [list $result_master $part_master]} {
      continue
    }
    if {[get_full_name [get_property $pin clocks]] ne "clk_smp"} {
      continue
    }
    set gate 0
    foreach out [get_pins -of_objects $cell -filter "direction == output"] {
      if {[sta::is_clock $out]} {
        set gate 1
      }
    }
    if {!$gate} {
      set total [expr {$total + [get_property $pin arrival_max_rise]}]
      incr count
    }
  }
  return [expr {$total / $count}]
}

# Mean arrival at the partition's registers from its clock pin, from the
# partition's own clock report
proc part_register_mean {} {
  global part_clock_report
  set input [open $part_clock_report]
  set text [read $input]
  close $input
  if {![regexp {registers: \d+ clock pins, mean arrival ([0-9.]+) ns} $text -> mean]} {
    error "levels: no mean register arrival in $part_clock_report"
  }
  return $mean
}

# Offset of a partition's registers from the given mean of the top's
proc part_clock_offset {name part_mean top_mean} {
  global clock_pin
  return [expr {[get_property [get_pins $name/$clock_pin] arrival_max_rise] + $part_mean - $top_mean}]
}

# Count the delay buffers that stand ahead of a partition's clock pin
proc part_clock_delays {inst} {
  global clock_pin
  set count 0
  set net [[$inst findITerm $clock_pin] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match "clock_*_delay_*" [[$driver getInst] getName]]} {
      break
    }
    incr count
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $count
}

# Put one more delay buffer ahead of a partition's clock pin, beside the pin
# in the strip
proc delay_part_clock {inst} {
  global part_clock_buffer clock_pin halo_y
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set name [$inst getName]
  set added [part_clock_delays $inst]
  set iterm [$inst findITerm $clock_pin]
  set net [$iterm getNet]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $part_clock_buffer] "clock_${name}_delay_$added"]
  set delayed [odb::dbNet_create $block "clock_${name}_delay_${added}_net"]
  $delayed setSigType CLOCK
  $buffer setLocation [expr {round($pin_x)}] [expr {[[$inst getBBox] yMax] + round(($halo_y + 2.0) * $dbu)}]
  $buffer setPlacementStatus PLACED
  $iterm disconnect
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $delayed
  $iterm connect $delayed
}

# Mean clock arrivals, at the session's corner and in its mode, of both
# levels' registers on the given clock and of the top's own. The flat timing
# counts the port budgets from the first and sign-off's views from the second.
# A partition's registers are counted at its clock pin's arrival plus their
# mean arrival from that pin, which its view of the corner comes with.
proc level_means {clock corner} {
  global part_master abstract_dir clock_pin
  set report $abstract_dir/${part_master}_${corner}_clocks.txt
  set input [open $report]
  set text [read $input]
  close $input
  if {![regexp {registers: (\d+) clock pins, mean arrival ([0-9.]+) ns} $text -> part_count part_mean]} {
    error "levels: no mean register arrival in $report"
  }
  set top_total 0.0
  set top_count 0
  foreach pin [all_registers -clock_pins] {
    if {[lsearch -exact [lmap found [get_property $pin clocks] {get_full_name $found}] $clock] < 0} {
      continue
    }
    set gate 0
    foreach out [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
      if {[sta::is_clock $out]} {
        set gate 1
      }
    }
    if {!$gate} {
      set top_total [expr {$top_total + [get_property $pin arrival_max_rise]}]
      incr top_count
    }
  }
  if {!$top_count} {
    error "levels: no top register on $clock"
  }
  set all_total $top_total
  set all_count $top_count
  foreach inst [get_cells -filter "ref_name == $part_master" *] {
    set arrival [get_property [get_pins [get_full_name $inst]/$clock_pin] arrival_max_rise]
    set all_total [expr {$all_total + $part_count * ($arrival + $part_mean)}]
    incr all_count $part_count
  }
  return [list [expr {$all_total / $all_count}] [expr {$top_total / $top_count}]]
}
