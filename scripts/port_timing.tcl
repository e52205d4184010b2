# Port timing of the flat top

source scripts/flat_load.tcl
set report [flat_setting PRX_PORT_TIMING]
file mkdir [file dirname $report]

# Time without clock uncertainty, which the chip's own constraints add to
# every arc of the view when it is timed
unset_clock_uncertainty [all_clocks]

# Slew, delay and arrival at a port, read from the last line of that port in
# a path report. The port's own arrival holds neither its driver's delay nor,
# for a clock, the driver's share of the clock path. The last clock line is
# the capturing one.
proc path_report {report_args} {
  with_output_to_variable text {report_checks {*}$report_args -format full_clock_expanded -fields slew -digits 6}
  return $text
}
proc port_line {text port edge} {
  set symbol [expr {$edge eq "rise" ? "^" : "v"}]
  set found {}
  foreach line [split $text \n] {
    if {[regexp {^\s*([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+(\^|v)\s+(\S+) \(in\)$} $line -> slew delay time sign name]
        && $name eq $port && $sign eq $symbol} {
      set found [list $slew $delay $time]
    }
  }
  if {![llength $found]} {
    error "ports: no line of $port ($edge) in the report"
  }
  return $found
}
proc clock_port {clock} {
  return [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]
}

# Time of a clock edge, with the default waveform of the constraints
proc edge_time {clock edge} {
  if {$edge eq "rise"} {
    return 0.0
  }
  return [expr {[get_property [get_clocks $clock] period] / 2.0}]
}

set clock_ports [lmap clock [all_clocks] {clock_port [get_name $clock]}]
set output [open $report w]
puts $output "# port timing of the flat top, mode $mode, corner $corner, without uncertainty, outputs without derates"
set outputs 0
set inputs 0

# Setup and hold at each input, as the margin that the input's own arrival
# leaves, counted from the clock port. An input without a delay, or with its
# delay on another clock than the one that captures it, has no such margin and
# is written as unclocked.
foreach port [get_ports -filter "direction == input"] {
  set name [get_full_name $port]
  if {$name in $clock_ports} {
    continue
  }
  foreach edge {rise fall} {
    foreach delay {max min} {
      foreach transition {rise fall} {
        set paths [find_timing_paths -${transition}_from $port -${edge}_to [all_clocks] -path_delay $delay \
          -group_path_count 1 -endpoint_path_count 1]
        if {![llength $paths]} {
          continue
        }
        set path [lindex $paths 0]
        set launch [get_property $path startpoint_clock]
        set clock [get_name [get_property $path endpoint_clock]]
        set slack [get_property $path slack]
        set check [expr {$delay eq "max" ? "setup" : "hold"}]
        if {$launch eq "" || [get_name $launch] ne $clock} {
          puts $output [format "unclocked\t%s\t%s\t%s\t%s\t%s" $name $clock $edge $check $transition]
          continue
        }
        set text [path_report [list -${transition}_from $port -${edge}_to [get_clocks $clock] -path_delay $delay]]
        lassign [port_line $text [clock_port $clock] $edge] clock_slew clock_delay
        lassign [port_line $text $name $transition] data_slew data_delay port_arrival
        set period [get_property [get_clocks $clock] period]
        if {$check eq "setup"} {
          set capture [expr {$edge eq "rise" ? $period : $period / 2.0}]
          set arc [expr {$capture - $slack - $port_arrival + $clock_delay}]
        } else {
          set capture [expr {$edge eq "rise" ? 0.0 : -$period / 2.0}]
          set arc [expr {$port_arrival - $slack - $capture - $clock_delay}]
        }
        puts $output [format "input\t%s\t%s\t%s\t%s\t%s\t%.6f\t%.6f\t%.6f" $name $clock $edge $check $transition $arc $clock_slew $data_slew]
        incr inputs
      }
    }
  }
}

# Clock to output without derates
# A view's delay arcs carry none, since the chip derates them like those of any
# cell. Its setup and hold arcs keep the level's own derates, which the chip
# does not apply to checks, so the inputs above were timed with them.
unset_timing_derate

# The arrival at each output, counted from the clock port
# Every output's worst path comes from one search a case. Its figures are
# taken before any report, which would free the paths.
foreach edge {rise fall} {
  foreach delay {max min} {
    foreach transition {rise fall} {
      set found {}
      foreach path [find_timing_paths -${edge}_from [all_clocks] -${transition}_to [all_outputs] -path_delay $delay \
          -group_path_count 100000 -endpoint_path_count 1] {
        lappend found [list [get_full_name [get_property $path endpoint]] [get_name [get_property $path startpoint_clock]] \
          [get_property $path arrival]]
      }
      set clock_lines [dict create]
      foreach item $found {
        lassign $item name clock arrival
        if {![dict exists $clock_lines $clock]} {
          set text [path_report [list -${edge}_from [get_clocks $clock] -to [get_ports $name] -path_delay $delay]]
          dict set clock_lines $clock [port_line $text [clock_port $clock] $edge]
        }
        lassign [dict get $clock_lines $clock] clock_slew clock_delay
        set arc [expr {$arrival - [edge_time $clock $edge] - $clock_delay}]
        puts $output [format "output\t%s\t%s\t%s\t%s\t%s\t%.6f\t%.6f\t-" $name $clock $edge $delay $transition $arc $clock_slew]
        incr outputs
      }
      puts "ports: [llength $found] outputs, $delay $transition from the $edge edge"
    }
  }
}

close $output
puts "ports: [llength [get_ports -filter "direction == input"]] inputs searched"
puts "ports: wrote $report, $outputs output and $inputs input arcs"
if {!$outputs || !$inputs} {
  error "ports: no output or no input arc was timed"
}
