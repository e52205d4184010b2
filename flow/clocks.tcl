# Clock arrival, slew and fanout of a stage

# Latency midway between early and late, and slew, at each clock pin
set clock_file $build/reports/${stage}_clocks.rpt
set register_arrival [dict create]
set macro_arrival [dict create]
set worst_slew 0.0
set worst_slew_pin ""
set macro_names {}
set clock_pins [all_registers -clock_pins]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_names [string map {\\ {}} [$inst getName]]
    foreach name $macro_clock_pins {
      lappend clock_pins [get_pins "[$inst getName]/$name"]
    }
  }
}
foreach pin [lsort -unique $clock_pins] {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {$early eq "" || $late eq ""} {
    error "clocks: [get_full_name $pin] has no clock arrival"
  }
  set arrival [expr {($early + $late) / 2}]
  set slew [get_property $pin slew_max]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_slew_pin [get_full_name $pin]
  }
  if {[get_full_name [get_cells -of_objects $pin]] in $macro_names} {
    dict set macro_arrival [get_full_name $pin] $arrival
  } else {
    dict set register_arrival [get_full_name $pin] $arrival
  }
}
set arrivals [dict values $register_arrival]
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]

# Registers on port paths, by their clock pins
set clock_pin_of [dict create]
foreach pin [concat [dict keys $register_arrival] [dict keys $macro_arrival]] {
  dict set clock_pin_of [string range $pin 0 [string last / $pin]-1] $pin
}
set port_registers {}
set inputs {}
foreach port [get_ports -filter "direction == input"] {
  if {[get_full_name $port] ne $clock_port} {
    lappend inputs $port
  }
}
foreach pin [concat [get_fanout -from $inputs -endpoints_only] [get_fanin -to [all_outputs] -startpoints_only]] {
  set name [get_full_name $pin]
  set cell [string range $name 0 [string last / $name]-1]
  if {[dict exists $clock_pin_of $cell]} {
    lappend port_registers [dict get $clock_pin_of $cell]
  }
}
set port_registers [lsort -unique $port_registers]

# Spread of the port registers and the macros from the mean
set port_offset 0.0
set port_worst ""
foreach pin $port_registers {
  if {[dict exists $register_arrival $pin]} {
    set offset [expr {abs([dict get $register_arrival $pin] - $mean)}]
    if {$offset > $port_offset} {
      set port_offset $offset
      set port_worst $pin
    }
  }
}
set macro_offset 0.0
set macro_worst ""
dict for {pin arrival} $macro_arrival {
  set offset [expr {abs($arrival - $mean)}]
  if {$offset > $macro_offset} {
    set macro_offset $offset
    set macro_worst $pin
  }
}

# Fanout of every net of the clock network
source flow/clock_fanout.tcl
lassign [clock_network_fanout [list $clock_port]] clock_net_count clock_fanout clock_fanout_net

set output [open $clock_file w]
puts $output [format "registers: %d clock pins, mean arrival %.3f ns, from %.3f to %.3f ns" \
  [llength $arrivals] $mean [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
puts $output [format "port registers: %d, farthest %.3f ns from the mean (%s), limit %.3f ns" \
  [llength $port_registers] $port_offset $port_worst $port_register_spread]
dict for {pin arrival} $macro_arrival {
  puts $output [format "macro: %s at %.3f ns, %+.3f ns from the mean" $pin $arrival [expr {$arrival - $mean}]]
}
puts $output [format "macros: farthest %.3f ns from the mean, limit %.3f ns" $macro_offset $macro_register_spread]
puts $output [format "slew: worst %.3f ns at a clock pin (%s)" $worst_slew $worst_slew_pin]
puts $output [format "fanout: %d clock nets, largest fanout %d on %s, limit %d" $clock_net_count $clock_fanout $clock_fanout_net $cts_cluster_size]
close $output
puts [exec cat $clock_file]

if {$port_offset > $port_register_spread || $macro_offset > $macro_register_spread} {
  error "clocks: a port register or macro lies too far from the mean arrival"
}
if {$clock_fanout > $cts_cluster_size} {
  error "clocks: clock net $clock_fanout_net drives $clock_fanout pins"
}
