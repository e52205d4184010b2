# Top-level macro placement

set stage_input 1_floorplan.odb
source flow/prx_top/load.tcl

proc to_um {value} {
  return [expr {$value / double($::dbu)}]
}
proc on_sites {x} {
  set origin [to_um [[$::block getCoreArea] xMin]]
  return [expr {$origin + round(($x - $origin) / $::site_width) * $::site_width}]
}
proc instances_of {master} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [list [$inst getName] $inst]
    }
  }
  set sorted {}
  foreach pair [lsort -dictionary -index 0 $found] {
    lappend sorted [lindex $pair 1]
  }
  return $sorted
}

set core [$block getCoreArea]
set core_x0 [to_um [$core xMin]]
set core_y0 [to_um [$core yMin]]
set core_x1 [to_um [$core xMax]]
set core_y1 [to_um [$core yMax]]
set die_centre [expr {[to_um [[$block getDieArea] xMax]] / 2.0}]

# place the partitions in a row above the south rows, u_part0 at the west
set parts [instances_of $part_master]
if {[llength $parts] != 4} {
  error "macros: expected 4 instances of $part_master, found [llength $parts]"
}
set part_width [to_um [[[lindex $parts 0] getMaster] getWidth]]
set row_width [expr {4 * $part_width + 3 * $channel}]
set row_x0 [on_sites [expr {$die_centre - $row_width / 2.0}]]
set row_y0 [expr {$core_y0 + $south_rows * $row_height}]
set index 0
foreach inst $parts {
  set x [expr {$row_x0 + $index * ($part_width + $channel)}]
  place_macro -macro_name [$inst getName] -location [list $x $row_y0] -orientation R0 -exact
  incr index
}

# place the result buffer on the core's north edge, pins facing south, as
# two pairs on either side of the central gap, or as two stacks of two at the
# strip's ends, the upper macro of each on the north edge and the lower one
# mirrored, so that both face the gap between them with their pins
set results [instances_of $result_master]
if {[llength $results] != 4} {
  error "macros: expected 4 instances of $result_master, found [llength $results]"
}
set result_width [to_um [[[lindex $results 0] getMaster] getWidth]]
set result_height [to_um [[[lindex $results 0] getMaster] getHeight]]
set top_y [expr {$core_y1 - $result_height}]
if {$result_arrangement eq "row"} {
  set west_inner [expr {$die_centre - $result_gap / 2.0 - $result_width}]
  set east_inner [expr {$die_centre + $result_gap / 2.0}]
  set result_x [list \
    [expr {$west_inner - $result_pair_space - $result_width}] $west_inner \
    $east_inner [expr {$east_inner + $result_width + $result_pair_space}]]
  set result_y [list $top_y $top_y $top_y $top_y]
  set result_orient {R0 R0 R0 R0}
} else {
  set west_x [expr {$core_x0 + $halo_x + $result_west_space}]
  set east_x [expr {$core_x1 - $halo_x - $result_east_space - $result_width}]
  set low_y [expr {$top_y - $result_stack_gap - $result_height}]
  set result_x [list $west_x $west_x $east_x $east_x]
  set result_y [list $low_y $top_y $low_y $top_y]
  set result_orient [list $lower_orientation R0 $lower_orientation R0]
}
foreach inst $results x $result_x y $result_y orient $result_orient {
  set y [expr {$core_y0 + floor(($y - $core_y0) / $row_height) * $row_height}]
  place_macro -macro_name [$inst getName] -location [list [on_sites $x] $y] -orientation $orient -exact
}

# keep rows clear of every macro, and cells clear of the result buffer's pins,
# of the channels and of the side margins beside the partitions, where global
# placement would otherwise put cells whose wires then run along the margin
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y
for {set index 0} {$index < 3} {incr index} {
  set west [[lindex $parts $index] getBBox]
  set east [[lindex $parts [expr {$index + 1}]] getBBox]
  odb::dbBlockage_create $block [$west xMax] [$west yMin] [$east xMin] [$west yMax]
}
set west [[lindex $parts 0] getBBox]
set east [[lindex $parts end] getBBox]
odb::dbBlockage_create $block [$core xMin] [$west yMin] [$west xMin] [$west yMax]
odb::dbBlockage_create $block [$east xMax] [$east yMin] [$core xMax] [$east yMax]
foreach inst $results {
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MX"} {
    odb::dbBlockage_create $block [$box xMin] [$box yMax] \
      [$box xMax] [expr {[$box yMax] + round($result_pin_keep_out * $dbu)}]
  } else {
    odb::dbBlockage_create $block [$box xMin] [expr {[$box yMin] - round($result_pin_keep_out * $dbu)}] \
      [$box xMax] [$box yMin]
  }
}

source flow/prx_top/pins.tcl

write_db $build_dir/2_macros.odb
