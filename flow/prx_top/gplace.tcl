# Top-level global placement

set stage_input 4_scan.odb
set read_constraints 1
source flow/prx_top/load.tcl
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_thread_count $place_threads
set_routing_layers -signal $signal_layers

# fence the finger-touch bus stages
proc fence {name x0 y0 x1 y1 members} {
  set region [odb::dbRegion_create $::block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [expr {round($x0 * $::dbu)}] [expr {round($y0 * $::dbu)}] \
    [expr {round($x1 * $::dbu)}] [expr {round($y1 * $::dbu)}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  puts [format "gplace: fence %s of %d cells at %.1f %.1f %.1f %.1f" $name [llength $members] $x0 $y0 $x1 $y1]
}
proc to_um {value} {
  return [expr {$value / double($::dbu)}]
}
set parts {}
set results {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $part_master} {
    lappend parts [list [[$inst getBBox] xMin] $inst]
  } elseif {$master eq $result_master} {
    lappend results [list [[$inst getBBox] xMin] $inst]
  }
}
set parts [lmap pair [lsort -integer -index 0 $parts] {lindex $pair 1}]
set results [lmap pair [lsort -integer -index 0 $results] {lindex $pair 1}]
set strip_low [expr {[to_um [[[lindex $parts 0] getBBox] yMax]] + $halo_y}]
set first {}
set second {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp $ftb_first_stage $name -> bit]} {
    set pin [lindex [[$block findBTerm "ftb_in\[$bit\]"] getBPins] 0]
    set x [to_um [expr {([[$pin getBBox] xMin] + [[$pin getBBox] xMax]) / 2}]]
    for {set gap 0} {$gap < 3} {incr gap} {
      if {$x > [to_um [[[lindex $parts $gap] getBBox] xMax]] && $x < [to_um [[[lindex $parts [expr {$gap + 1}]] getBBox] xMin]]} {
        dict lappend first $gap $inst
      }
    }
  } elseif {[regexp $ftb_second_stage $name]} {
    lappend second $inst
  }
}
lassign $ftb_first_fence width height
for {set gap 0} {$gap < 3} {incr gap} {
  set centre [expr {([to_um [[[lindex $parts $gap] getBBox] xMax]] + [to_um [[[lindex $parts [expr {$gap + 1}]] getBBox] xMin]]) / 2}]
  fence ftb_first_$gap [expr {$centre - $width / 2}] $strip_low [expr {$centre + $width / 2}] [expr {$strip_low + $height}] \
    [dict get $first $gap]
}
lassign $ftb_second_fence width height
set centre [expr {([to_um [[[lindex $results 1] getBBox] xMax]] + [to_um [[[lindex $results 2] getBBox] xMin]]) / 2}]
set core_top [to_um [[$block getCoreArea] yMax]]
fence ftb_second [expr {$centre - $width / 2}] [expr {$core_top - $height}] [expr {$centre + $width / 2}] $core_top $second

# buffer the ports, then place by timing and repair slew and load
buffer_ports -inputs -outputs
global_placement -timing_driven -density $place_density
estimate_parasitics -placement
repair_design

# Legalize before the setup repair. Global placement leaves some cells over
# the partitions, and legalization moves those by up to 800 um.
detailed_placement
estimate_parasitics -placement

# repair setup on the long wires between the strip's ends and the partitions,
# then the slews that the new buffers leave
repair_timing -setup
repair_design
detailed_placement

set build $build_dir
set stage 5_gplace
source flow/report.tcl
write_db $build_dir/5_gplace.odb
