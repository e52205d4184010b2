# Top-level power grid

set stage_input 2_macros.odb
source flow/prx_top/load.tcl

proc to_um {value} {
  return [expr {$value / double($::dbu)}]
}
proc positive_modulo {value pitch} {
  set rest [expr {fmod($value, $pitch)}]
  if {$rest < 0} {
    set rest [expr {$rest + $pitch}]
  }
  return [expr {round($rest * 200) / 200.0}]
}

# connect the supply pins of cells and macros
add_global_connection -net $power_net -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
add_global_connection -net $power_net -pin_pattern {^VDD!$}
add_global_connection -net $power_net -pin_pattern {^VDDARRAY!$}
add_global_connection -net $ground_net -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# derive the TopMetal1 offsets from the partition row
set core_x0 [to_um [[$block getCoreArea] xMin]]
set part_pitch ""
set first_channel ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $part_master && [$inst getName] eq "u_part0"} {
    set part_pitch [expr {[to_um [[$inst getMaster] getWidth]] + $channel}]
    set part_low [expr {[to_um [[$inst getBBox] yMin]] - [to_um [[$block getCoreArea] yMin]]}]
    set part_top [expr {[to_um [[$inst getBBox] yMax]] - [to_um [[$block getCoreArea] yMin]]}]
    set first_channel [expr {[to_um [[$inst getBBox] xMax]] + $channel / 2.0}]
  }
}
if {$part_pitch eq ""} {
  error "grid: no u_part0 to place the channel straps by"
}
set strap1_pitch [expr {$part_pitch / $strap1_per_part}]
# An offset counts from the core edge to the centre line of a pair's VDD strap.
set strap1_offset [positive_modulo \
  [expr {$first_channel + $strap1_pitch / 2.0 - $core_x0 - ($strap1_width + $strap1_spacing) / 2.0}] $strap1_pitch]
set channel_offset [positive_modulo \
  [expr {$first_channel - $core_x0 - ($channel_strap_width + $channel_strap_spacing) / 2.0}] $part_pitch]

# set the TopMetal2 straps so that none straddles a partition's edge
# The pitch is stretched so that the partition height is a whole number of
# half pitches, which puts both edges in the middle of a gap.
set half_count [expr {round(($part_top - $part_low) / ($strap2_pitch / 2.0))}]
set strap2_half [expr {round(($part_top - $part_low) / $half_count * 200) / 200.0}]
set strap2_offset [positive_modulo [expr {$part_low + $strap2_half / 2.0}] $strap2_half]

# build the core grid
# The ring stands in the edge bands, and its TopMetal2 sides are the north
# and south trunks, with VSS outside.
define_pdn_grid -name top -voltage_domains CORE -starts_with POWER
add_pdn_ring -grid top -layers {TopMetal2 TopMetal1} -widths $trunk_width -spacings $trunk_spacing \
  -core_offsets $trunk_offset
add_pdn_stripe -grid top -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid top -layer TopMetal1 -width $strap1_width -spacing $strap1_spacing \
  -pitch $strap1_pitch -offset $strap1_offset -extend_to_core_ring
if {$side_straps} {
  add_pdn_stripe -grid top -layer TopMetal1 -width $channel_strap_width -spacing $channel_strap_spacing \
    -pitch $part_pitch -offset $channel_offset -extend_to_core_ring
} else {
  # Draw the pairs in the channels alone. The ring's TopMetal1 sides in the
  # edge bands then carry the side margins' share.
  add_pdn_stripe -grid top -layer TopMetal1 -width $channel_strap_width -spacing $channel_strap_spacing \
    -pitch $part_pitch -offset [expr {$first_channel - $core_x0 - ($channel_strap_width + $channel_strap_spacing) / 2.0}] \
    -number_of_straps 3 -extend_to_core_ring
}
add_pdn_stripe -grid top -layer TopMetal2 -width $strap2_width \
  -spacing [expr {$strap2_half - $strap2_width}] -pitch [expr {2 * $strap2_half}] -offset $strap2_offset \
  -extend_to_core_ring
# Two via columns carry a rail's current and leave Metal2 to Metal5 under the
# straps free for signals.
add_pdn_connect -grid top -layers {Metal1 TopMetal1} -max_columns 2
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# join the result buffer's Metal4 supply pins by Metal5 straps
define_pdn_grid -name result -macro -cells $result_master -grid_over_boundary
add_pdn_stripe -grid result -layer Metal5 -width $result_strap_width -pitch $result_strap_pitch \
  -offset [expr {$result_strap_pitch / 4.0}]
add_pdn_connect -grid result -layers {Metal4 Metal5}
add_pdn_connect -grid result -layers {Metal5 TopMetal1}

# join each partition's TopMetal1 supply pins to the TopMetal2 straps
define_pdn_grid -name partition -macro -cells $part_master -grid_over_boundary
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

# build the grid without pins, since the taps are the only supply pins
file delete $build_dir/reports/grid_failed_vias.rpt
pdngen -dont_add_pins -failed_via_report $build_dir/reports/grid_failed_vias.rpt
# A strap end that pdngen trims short of a crossing leaves a via that cannot
# be made. Such a strap stays joined at its other crossings, which the
# connectivity check below confirms, so the failures are counted, not fatal.
if {[file exists $build_dir/reports/grid_failed_vias.rpt]} {
  set failed [llength [regexp -all -inline {violation type} [read [set file [open $build_dir/reports/grid_failed_vias.rpt]]]]]
  close $file
  puts "grid: $failed vias failed, see $build_dir/reports/grid_failed_vias.rpt"
}

source flow/prx_top/taps.tcl

write_db $build_dir/3_grid.odb
