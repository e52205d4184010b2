# Top-level clock arrival, spread, slew and fanout of a stage

# Read the partition's insertion delay from its slow view, the mean of the
# rising max_clock_tree_path table at its clock pin
proc part_insertion {lib_file} {
  set input [open $lib_file]
  set text [read $input]
  close $input
  if {![regexp {pin\("?clk_smp"?\)(.*?)\n    \}\n} $text -> pin_text]
      || ![regexp {max_clock_tree_path;\s*cell_rise\([^)]*\)\s*\{\s*values\("([^"]*)"\)} $pin_text -> values]} {
    error "clocks: no max_clock_tree_path at clk_smp in $lib_file"
  }
  set numbers [split $values ,]
  return [expr {[tcl::mathop::+ {*}$numbers] / [llength $numbers]}]
}
# Arrival midway between early and late
proc raw_arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {$early eq "" || $late eq ""} {
    error "clocks: [get_full_name $pin] has no clock arrival"
  }
  return [expr {($early + $late) / 2}]
}
# A register behind an inverted clock (the TAP's output flop) takes the
# falling edge, half a period on: its arrival counts half a period earlier
# where that lies nearer the clock's median register. A first version took
# every arrival over half the period for one, and read an SRAM pin at
# 3.27 ns of a 6.51 ns clock as 2.95 ns early.
proc arrival {pin period reference} {
  set value [raw_arrival $pin]
  if {abs($value - $period / 2 - $reference) < abs($value - $reference)} {
    set value [expr {$value - $period / 2}]
  }
  return $value
}
set insertion [part_insertion $abstract_dir/${part_master}_slow.lib]

# Sort the registers' clock pins by the clock that case analysis leaves on
# them, with the macros' pins apart
set macro_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_cells [string map {\\ {}} [$inst getName]]
  }
}
set pins_of [dict create]
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  if {[string range $name 0 [string last / $name]-1] in $macro_cells} {
    continue
  }
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    error "clocks: $name has [llength $clocks] clocks"
  }
  dict lappend pins_of [get_full_name $clocks] $pin
}

# Registers on port paths, by their clock pins
set port_cells {}
set inputs {}
foreach port [get_ports -filter "direction == input"] {
  if {[get_full_name $port] ni $clock_ports} {
    lappend inputs $port
  }
}
foreach pin [concat [get_fanout -from $inputs -endpoints_only] [get_fanin -to [all_outputs] -startpoints_only]] {
  set name [get_full_name $pin]
  dict set port_cells [string range $name 0 [string last / $name]-1] 1
}

set output [open $build_dir/reports/${stage}_clocks.rpt w]
set failures {}
foreach clock $clock_names {
  set period [get_property [get_clocks $clock] period]
  if {![dict exists $pins_of $clock]} {
    error "clocks: $clock reaches no register"
  }
  set register_pins [dict get $pins_of $clock]
  set raw [lsort -real [lmap pin $register_pins {raw_arrival $pin}]]
  set reference [lindex $raw [expr {[llength $raw] / 2}]]
  set arrivals {}
  set worst_slew 0.0
  foreach pin $register_pins {
    lappend arrivals [arrival $pin $period $reference]
    set worst_slew [expr {max($worst_slew, [get_property $pin slew_max])}]
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts $output [format "%s: %d register clock pins, mean arrival %.3f ns, from %.3f to %.3f ns, worst slew %.3f ns" \
    $clock [llength $arrivals] $mean [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $worst_slew]

  # port registers within 2% of the period or 300 ps of the mean
  set limit [expr {max(0.02 * $period, 0.300)}]
  set farthest 0.0
  set farthest_pin ""
  set count 0
  foreach pin $register_pins {
    set cell [string range [get_full_name $pin] 0 [string last / [get_full_name $pin]]-1]
    if {[dict exists $port_cells $cell]} {
      incr count
      set offset [expr {abs([arrival $pin $period $reference] - $mean)}]
      if {$offset > $farthest} {
        set farthest $offset
        set farthest_pin [get_full_name $pin]
      }
    }
  }
  puts $output [format "%s: %d port registers, farthest %.3f ns from the mean (%s), limit %.3f ns" \
    $clock $count $farthest $farthest_pin $limit]
  if {$farthest > $limit} {
    lappend failures "$clock port register $farthest_pin [format %.3f $farthest] ns from the mean"
  }

  # SRAM clock pins within 3% of the period or 500 ps, and the partitions'
  # clock pins early by their insertion delay, on the clk_smp tree
  if {$clock ne "clk_smp"} {
    continue
  }
  set macro_limit [expr {max(0.03 * $period, 0.500)}]
  foreach inst [[ord::get_db_block] getInsts] {
    set master_name [[$inst getMaster] getName]
    if {$master_name eq $result_master} {
      foreach name $result_clock_pins {
        set pin [get_pins "[$inst getName]/$name"]
        set offset [expr {[arrival $pin $period $reference] - $mean}]
        puts $output [format "%s: SRAM pin %s at %+.3f ns from the mean, limit %.3f ns" $clock [get_full_name $pin] $offset $macro_limit]
        if {abs($offset) > $macro_limit} {
          lappend failures "SRAM pin [get_full_name $pin] [format %+.3f $offset] ns from the mean"
        }
      }
    } elseif {$master_name eq $part_master} {
      set pin [get_pins "[$inst getName]/clk_smp"]
      set offset [expr {[arrival $pin $period $reference] + $insertion - $mean}]
      puts $output [format "%s: partition pin %s at %.3f ns, with the %.3f ns inside at %+.3f ns from the mean, limit %.3f ns" \
        $clock [get_full_name $pin] [arrival $pin $period $reference] $insertion $offset $macro_limit]
      if {abs($offset) > $macro_limit} {
        lappend failures "partition [get_full_name $pin] [format %+.3f $offset] ns from the mean"
      }
    }
  }
}

# Fanout of every net of the clock networks
source flow/clock_fanout.tcl
lassign [clock_network_fanout $clock_ports] clock_net_count clock_fanout clock_fanout_net
puts $output [format "fanout: %d clock nets, largest fanout %d on %s, limit %d" $clock_net_count $clock_fanout $clock_fanout_net $cts_cluster_size]
if {$clock_fanout > $cts_cluster_size} {
  lappend failures "clock net $clock_fanout_net drives $clock_fanout pins"
}
close $output
puts [exec cat $build_dir/reports/${stage}_clocks.rpt]
if {[llength $failures]} {
  error "clocks: [join $failures {; }]"
}
