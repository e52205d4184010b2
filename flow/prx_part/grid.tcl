# Partition power grid

# Supply pins of cells and macros
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Drop row pieces that no VDD or no VSS strap crosses whole, such as those in
# the narrow gaps between the backs of two macro columns, so that no cell sits
# on a floating rail.
set core_left [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set vss_step [expr {$strap_width + $strap_spacing}]
set dropped 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set left [expr {double([$box xMin]) / $dbu}]
  set right [expr {double([$box xMax]) / $dbu}]
  set reached 1
  foreach start [list [expr {$core_left + $strap_offset}] [expr {$core_left + $strap_offset + $vss_step}]] {
    set k [expr {ceil(($left + $strap_width / 2 - $start) / $strap_pitch)}]
    if {$start + $k * $strap_pitch + $strap_width / 2 > $right} {
      set reached 0
    }
  }
  if {!$reached} {
    odb::dbRow_destroy $row
    incr dropped
  }
}
puts "grid: dropped $dropped row pieces that a strap pair does not reach"

# Rails and TopMetal1 straps over the full height, which are the partition's
# supply pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1 -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch \
  -spacing $strap_spacing -offset $strap_offset -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 2

# Macros join the straps from their Metal4 pins. One row of cuts keeps the
# Metal5 pads short, since Metal5 carries the signals that cross the columns.
define_pdn_grid -name macros -macro -cells $macro_master -grid_over_boundary -halo 0
add_pdn_connect -grid macros -layers {Metal4 TopMetal1} -max_rows 1
