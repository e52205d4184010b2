# Top-level pin placement

proc port_names {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  return [lsort -dictionary $names]
}
proc bus_bits {name first count} {
  set bits {}
  for {set i $first} {$i < $first + $count} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}
proc x_span {inst} {
  set box [$inst getBBox]
  return [list [to_um [$box xMin]] [to_um [$box xMax]]]
}
proc region {edge low high} {
  return [format "%s:%.2f-%.2f" $edge $low $high]
}

# keep every edge pin at least this far from a macro edge or a corner
set pin_margin 2.0

# place each lane's pins on the south edge under its partition
# Lane k belongs to partition k / LANES.
set lanes [expr {[llength [port_names afe_valid*]] / 4}]
set index 0
foreach inst $parts {
  lassign [x_span $inst] low high
  set names {}
  for {set lane [expr {$index * $lanes}]} {$lane < ($index + 1) * $lanes} {incr lane} {
    lappend names "afe_valid\[$lane\]"
    lappend names {*}[bus_bits afe_electrode [expr {6 * $lane}] 6]
    lappend names {*}[bus_bits afe_sample [expr {12 * $lane}] 12]
  }
  set_io_pin_constraint -pin_names $names \
    -region [region bottom [expr {$low + $pin_margin}] [expr {$high - $pin_margin}]]
  incr index
}

# place the finger-touch bus inputs on the south edge in the three channels
set ftb_width [llength [port_names ftb_in*]]
set first 0
for {set gap 0} {$gap < 3} {incr gap} {
  set low [lindex [x_span [lindex $parts $gap]] 1]
  set high [lindex [x_span [lindex $parts [expr {$gap + 1}]]] 0]
  set count [expr {($ftb_width - $first + 2 - $gap) / (3 - $gap)}]
  set_io_pin_constraint -pin_names [bus_bits ftb_in $first $count] \
    -region [region bottom [expr {$low + $pin_margin}] [expr {$high - $pin_margin}]]
  set first [expr {$first + $count}]
}

# place the finger-touch bus outputs on the north edge in the central gap
set low [lindex [x_span [lindex $results 1]] 1]
set high [lindex [x_span [lindex $results 2]] 0]
set low [expr {max($low, $die_centre - $result_gap / 2.0)}]
set high [expr {min($high, $die_centre + $result_gap / 2.0)}]
set_io_pin_constraint -pin_names [port_names ftb_out*] \
  -region [region top [expr {$low + $pin_margin}] [expr {$high - $pin_margin}]]

# place the sample clock at the centre of the north edge
set die_top [to_um [[$block getDieArea] yMax]]
place_pin -pin_name $clock_pin -layer [lindex $edge_layers_vertical end] \
  -location [list $die_centre $die_top] -force_to_die_boundary

# place the MCU link, test ports, other clocks and resets on the east edge,
# beside the top strip
set strip_low [expr {[to_um [[[lindex $parts 0] getBBox] yMax]] + $halo_y}]
set east {}
foreach name [port_names *] {
  if {![regexp {^(afe_|ftb_)} $name] && $name ne $clock_pin} {
    lappend east $name
  }
}
set_io_pin_constraint -pin_names $east -region [region right $strip_low [expr {$core_y1 - $pin_margin}]]

place_pins -hor_layers $edge_layers_horizontal -ver_layers $edge_layers_vertical
