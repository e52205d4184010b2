# Clock arrival and slew across the levels

source scripts/flat_load.tcl
set report [flat_setting PRX_FLAT_REPORT]
file mkdir [file dirname $report]
set failures 0
proc judge {ok text} {
  if {$ok} {
    puts "pass: $text"
  } else {
    puts "fail: $text"
    incr ::failures
  }
}

# Propagate the clocks in any case, so that the figures are read even
# before the top has a tree, and judged only once it has one.
set_propagated_clock [all_clocks]

# Sinks of each clock: registers, macros and clock gates, by level
# A register is a cell whose clock pin drives no clock. A macro or a clock
# gate is no sink of the tree, as for the port budgets.
proc level_of {name} {
  if {[regexp {^(u_part\d+)/} $name -> partition]} {
    return $partition
  }
  return top
}
set arrivals [dict create]
set register_count 0
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[string match RM_IHPSG13_* [get_property $cell ref_name]]} {
    continue
  }
  set gate 0
  foreach out [get_pins -of_objects $cell -filter "direction == output"] {
    if {[sta::is_clock $out]} {
      set gate 1
    }
  }
  if {$gate} {
    continue
  }
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {$early eq "" || $late eq ""} {
    continue
  }
  set name [get_full_name $pin]
  foreach clock [get_property $pin clocks] {
    dict lappend arrivals [get_name $clock] [list [level_of $name] [expr {($early + $late) / 2}] $name]
  }
  incr register_count
}
puts "clocks: $register_count registers with a clock arrival"

# Spread and mean of each clock, by level and over the flat design
set output [open $report w]
puts $output "clock arrivals, mode $mode, corner $corner, top from $top_stage"
set means [dict create]
dict for {clock sinks} $arrivals {
  set all [lmap sink $sinks {lindex $sink 1}]
  set low [tcl::mathfunc::min {*}$all]
  set high [tcl::mathfunc::max {*}$all]
  set line [format "%s: %d registers from %.3f to %.3f ns, spread %.3f ns" $clock [llength $all] $low $high [expr {$high - $low}]]
  puts $output $line
  puts "note: $mode $corner $line"
  foreach level [concat top $partitions] {
    set values {}
    foreach sink $sinks {
      if {[lindex $sink 0] eq $level} {
        lappend values [lindex $sink 1]
      }
    }
    if {![llength $values]} {
      continue
    }
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    dict set means $clock $level $mean
    puts $output [format "  %s: %d registers, mean %.3f ns, from %.3f to %.3f ns" $level [llength $values] $mean \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
}

# Each partition's registers at the top's mean arrival
# The top's tree reaches a partition's clock pin early by the partition's
# own insertion delay, so both levels' registers share one mean arrival.
# The bound is the one of the port registers, 2% of the period, since each
# level's port budgets count from its own mean.
foreach partition $partitions {
  set pin_arrival ""
  set iterator [[get_nets -of_objects [get_pins $partition/clk_smp]] connected_pin_iterator]
  while {[$iterator has_next]} {
    set pin [$iterator next]
    if {[get_property $pin is_hierarchical] || [get_property $pin direction] ne "input"
        || ![string match $partition/* [get_full_name $pin]]} {
      continue
    }
    set arrival [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
    if {$pin_arrival eq "" || $arrival < $pin_arrival} {
      set pin_arrival $arrival
    }
  }
  $iterator finish
  if {$pin_arrival eq ""} {
    judge 0 "$mode $corner $partition: no clock reaches its clk_smp pin"
    continue
  }
  dict for {clock levels} $means {
    if {![dict exists $levels $partition]} {
      continue
    }
    if {![dict exists $levels top]} {
      judge 0 "$mode $corner $clock reaches $partition but no register of the top"
      continue
    }
    set period [get_property [get_clocks $clock] period]
    set bound [expr {0.02 * $period}]
    set offset [expr {[dict get $levels $partition] - [dict get $levels top]}]
    set insertion [expr {[dict get $levels $partition] - $pin_arrival}]
    set line [format "%s %s %s %s: clock pin at %.3f ns, insertion %.3f ns, registers %+.3f ns from the top's mean, at most %.3f" \
      $mode $corner $clock $partition $pin_arrival $insertion $offset $bound]
    puts $output $line
    judge [expr {abs($offset) <= $bound}] $line
  }
}
judge $top_tree "$mode $corner: the top has a clock tree (top from $top_stage)"

# Clock slew, where the constraints limit it
# The limit is read from the constraint files themselves, so a limit that
# this script cannot read stops it.
set limits {}
set constraint_files [list constraints/prx_top.sdc constraints/prx_part.sdc]
if {[info exists ::env(PRX_FLAT_EXTRA_SDC)] && $::env(PRX_FLAT_EXTRA_SDC) ne ""} {
  lappend constraint_files $::env(PRX_FLAT_EXTRA_SDC)
}
foreach file_name $constraint_files {
  set input [open $file_name]
  set number 0
  foreach line [split [read $input] \n] {
    incr number
    if {![regexp {^\s*set_max_transition\M} $line] || ![regexp {\-clock_path\M} $line]} {
      continue
    }
    if {![regexp {^\s*set_max_transition\s+([0-9.]+)\s} $line -> value]} {
      error "clocks: $file_name line $number: cannot read the limit of '$line'"
    }
    lappend limits $value
    puts "clocks: clock slew limit $value ns in $file_name line $number"
  }
  close $input
}
if {![llength $limits]} {
  puts $output "clock slew: no limit is set in [join $constraint_files {, }]"
  judge 1 "$mode $corner: no constraint file limits clock slew, so clock slew is not judged"
} else {
  set limit [tcl::mathfunc::min {*}$limits]

  # Walk every clock network from its source through buffers, inverters,
  # gates and muxes to the clock pins, across the partitions' ports, and
  # read the slew at each pin
  set frontier {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend frontier $source
    }
  }
  set seen [dict create]
  set worst 0.0
  set worst_pin ""
  set over 0
  while {[llength $frontier]} {
    set driver [lindex $frontier end]
    set frontier [lrange $frontier 0 end-1]
    set pins {}
    set iterator [[get_nets -of_objects $driver] connected_pin_iterator]
    while {[$iterator has_next]} {
      lappend pins [$iterator next]
    }
    $iterator finish
    foreach pin $pins {
      set name [get_full_name $pin]
      if {[dict exists $seen $name] || [get_property $pin is_hierarchical]} {
        continue
      }
      dict set seen $name 1
      set slew [get_property $pin slew_max]
      if {$slew eq ""} {
        continue
      }
      if {$slew > $worst} {
        set worst $slew
        set worst_pin $name
      }
      if {$slew > $limit} {
        incr over
      }
      if {[get_property $pin direction] ne "input"} {
        continue
      }
      foreach out [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
        if {[sta::is_clock $out] && ![dict exists $seen [get_full_name $out]]} {
          lappend frontier $out
        }
      }
    }
  }
  set line [format "%s %s: %d clock network pins, worst slew %.3f ns at %s, %d over the limit of %.3f ns" \
    $mode $corner [dict size $seen] $worst $worst_pin $over $limit]
  puts $output "clock slew: $line"
  judge [expr {$over == 0}] $line
}
close $output
puts "clocks: wrote $report"
if {$failures} {
  exit 1
}
