# Partition pins

# Collect the ports by prefix
set ports [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  regexp {^([a-z]+)_} $name -> prefix
  dict lappend ports $prefix $name
}
set lanes [llength [lsearch -all -glob [dict get $ports afe] {afe_valid*}]]

# Order a bus by bit
proc by_bit {names} {
  lsort -command {apply {{a b} {
    regexp {^(.*?)(?:\[(\d+)\])?$} $a -> base_a bit_a
    regexp {^(.*?)(?:\[(\d+)\])?$} $b -> base_b bit_b
    if {$base_a ne $base_b} {
      return [string compare $base_a $base_b]
    }
    expr {($bit_a eq "" ? 0 : $bit_a) - ($bit_b eq "" ? 0 : $bit_b)}
  }}} $names
}

# Edges in microns along x
set die [$block getDieArea]
set die_left [expr {double([$die xMin]) / $dbu}]
set die_width [expr {double([$die dx]) / $dbu}]
proc span {from to} {
  global die_left die_width
  format "%.2f-%.2f" [expr {$die_left + $from * $die_width}] [expr {$die_left + $to * $die_width}]
}

# AFE lanes on the south edge, lane l centred at (l + 1) / (LANES + 1) of the width
for {set lane 0} {$lane < $lanes} {incr lane} {
  set names [list "afe_valid\[$lane\]"]
  for {set bit 0} {$bit < 6} {incr bit} {
    lappend names "afe_electrode\[[expr {6 * $lane + $bit}]\]"
  }
  for {set bit 0} {$bit < 12} {incr bit} {
    lappend names "afe_sample\[[expr {12 * $lane + $bit}]\]"
  }
  set centre [expr {double($lane + 1) / ($lanes + 1)}]
  set_io_pin_constraint -pin_names $names -region bottom:[span [expr {$centre - 0.08}] [expr {$centre + 0.08}]] -group -order
}

# North edge, west to east: oscillator words from the repeater north of the
# partition, clock and reset at the centre, results for the loop logic, then
# configuration, BIST and test towards the control logic at the east end.
set_io_pin_constraint -pin_names [by_bit [dict get $ports osc]] -region top:[span 0.04 0.46]
set_io_pin_constraint -pin_names {clk_smp smp_rst_n} -region top:[span 0.48 0.52] -group -order
set_io_pin_constraint -pin_names [by_bit [concat [dict get $ports trk] [dict get $ports rpt]]] -region top:[span 0.54 0.84]
set_io_pin_constraint -pin_names [by_bit [concat [dict get $ports cfg] [dict get $ports bist] [dict get $ports scan] [dict get $ports test]]] -region top:[span 0.86 0.98]

# Every port needs a side
set placed [concat [dict get $ports afe] [dict get $ports osc] {clk_smp smp_rst_n} [dict get $ports trk] [dict get $ports rpt] [dict get $ports cfg] [dict get $ports bist] [dict get $ports scan] [dict get $ports test]]
set missing {}
foreach names [dict values $ports] {
  foreach name $names {
    if {$name ni $placed} {
      lappend missing $name
    }
  }
}
if {[llength $missing]} {
  error "pins: no edge for [lrange $missing 0 9]"
}
