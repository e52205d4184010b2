# Top-level global placement

set stage_input 4_scan.odb
set read_constraints 1
source flow/prx_top/load.tcl
source flow/prx_top/wires.tcl
set_thread_count $place_threads
set_routing_layers -signal $signal_layers
source flow/prx_top/electrical.tcl

# fence the finger-touch bus stages
set fence_boxes {}
proc fence {name x0 y0 x1 y1 members} {
  lappend ::fence_boxes [list $x0 $y0 $x1 $y1]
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
set centre [expr {[to_um [[$block getDieArea] xMax]] / 2.0}]
set core_top [to_um [[$block getCoreArea] yMax]]
fence ftb_second [expr {$centre - $width / 2}] [expr {$core_top - $height}] [expr {$centre + $width / 2}] $core_top $second

# Fence each partition's oscillator repeater over that partition's osc_
# pins. Left free, the placer spread them along the strip and into the side
# margins.
proc pin_span {inst pattern} {
  set low {}
  set high {}
  foreach iterm [$inst getITerms] {
    if {[string match $pattern [[$iterm getMTerm] getName]]} {
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
          set x [expr {[[$inst getBBox] xMin] + [$box xMin]}]
          lappend low $x
          lappend high $x
        }
      }
    }
  }
  if {![llength $low]} {
    error "gplace: no pin $pattern on [$inst getName]"
  }
  return [list [to_um [tcl::mathfunc::min {*}$low]] [to_um [tcl::mathfunc::max {*}$high]]]
}
proc fence_over {name span members} {
  global strip_low
  global fence_density
  set area 0.0
  foreach inst $members {
    set master [$inst getMaster]
    set area [expr {$area + [to_um [$master getWidth]] * [to_um [$master getHeight]]}]
  }
  lassign $span x0 x1

  # widen a fence that would reach a macro above it
  set height [expr {max(20.0, $area / ($x1 - $x0) / $fence_density)}]
  set room [expr {[to_um [[$::block getCoreArea] yMax]] - $strip_low}]
  foreach inst [$::block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock] && [to_um [$box yMin]] > $strip_low && [to_um [$box xMin]] < $x1 && [to_um [$box xMax]] > $x0} {
      set keep [expr {[$inst getOrient] eq "MX" ? 0.0 : $::result_pin_keep_out}]
      set room [expr {min($room, [to_um [$box yMin]] - $keep - $::halo_y - $strip_low)}]
    }
  }
  if {$height > $room} {
    set grow [expr {max(0.0, ($area / $room / $fence_density - ($x1 - $x0)) / 2.0)}]
    set x0 [expr {max([to_um [[$::block getCoreArea] xMin]] + $::halo_x, $x0 - $grow)}]
    set x1 [expr {min([to_um [[$::block getCoreArea] xMax]] - $::halo_x, $x1 + $grow)}]
    set height $room
  }

  # keep clear of the fences already made, such as the bus stages in the channels
  foreach box $::fence_boxes {
    lassign $box bx0 by0 bx1 by1
    if {$bx0 < $x1 && $bx1 > $x0 && $by0 <= $strip_low && $by1 > $strip_low} {
      if {($bx0 + $bx1) < ($x0 + $x1)} {
        set x0 [expr {$bx1 + 2.0}]
      } else {
        set x1 [expr {$bx0 - 2.0}]
      }
    }
  }
  fence $name $x0 $strip_low $x1 [expr {$strip_low + $height}] $members
}
set repeaters [dict create]
foreach inst [$block getInsts] {
  if {[regexp $repeater_cells [string map {\\ {}} [$inst getName]] -> part]} {
    dict lappend repeaters $part $inst
  }
}
dict for {part members} $repeaters {
  fence_over repeater_$part [pin_span [lindex $parts $part] osc_*] $members
}

# Fence each partition's tracking port over its trk_ pins, where the port
# registers trk_valid and reads the vector from the pins
set ports [dict create]
foreach inst [$block getInsts] {
  if {[regexp $port_cells [string map {\\ {}} [$inst getName]] -> part]} {
    dict lappend ports $part $inst
  }
}
dict for {part members} $ports {
  fence_over track_port_$part [pin_span [lindex $parts $part] trk_*] $members
}

# Synthesis names the registers alone by their hierarchy, so a fence takes
# the cones of gates that feed its registers with them.
proc input_cone {inst} {
  set cone {}
  set front [list $inst]
  while {[llength $front]} {
    set next {}
    foreach cell $front {
      foreach iterm [$cell getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"
            || ($cell eq $inst && [[$iterm getMTerm] getName] ne "D")} {
          continue
        }
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL"} {
          continue
        }
        set source [$driver getInst]
        set name [[$source getMaster] getName]
        if {[[$source getMaster] isBlock] || [regexp {^sg13g2_(s?df|s?dl|slgcp|tie)} $name]
            || [$source getGroup] ne "NULL" || [$source isFixed] || [$source getPlacementStatus] eq "FIRM"
            || [dict exists $::in_cone $source]} {
          continue
        }
        dict set ::in_cone $source 1
        lappend cone $source
        lappend next $source
      }
    }
    set front $next
  }
  return $cone
}

# Fence each SRAM wrapper on its macro's south pin side, in the gap or in the
# strip under the stack. Left free, the BIST compare of a wrapper spread to both
# sides of the lower macro, and its nets went round the macro's ends with
# 0.2 pF behind single-drive gates (run top-a5-4).
if {$result_wrapper_fence && $result_arrangement ne "row"} {
  if {$lower_orientation ne "R0"} {
    error "gplace: the wrapper fences need the lower macros in R0, so that no two share a gap"
  }
  set wrappers [dict create]
  set in_cone [dict create]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [regexp $result_wrapper_cells [string map {\\ {}} [$inst getName]] -> macro]} {
      dict lappend wrappers $macro $inst
      dict set in_cone $inst 1
    }
  }
  dict for {macro members} $wrappers {
    foreach inst $members {
      if {[regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} {
        dict lappend wrappers $macro {*}[input_cone $inst]
      }
    }
  }
  foreach inst $results {
    regexp $result_wrapper_cells [string map {\\ {}} [$inst getName]] -> macro
    set box [$inst getBBox]
    set y1 [to_um [$box yMin]]
    set y0 [expr {$y1 - $result_stack_gap}]
    puts "gplace: [llength [dict get $wrappers $macro]] cells of SRAM wrapper $macro and its input cones"
    fence result_wrapper_$macro [to_um [$box xMin]] $y0 [to_um [$box xMax]] $y1 [dict get $wrappers $macro]
  }
}

# Hold the clk_smp reset synchronizer and its test bypass in the middle of
# the strip during global placement. Its release reaches flops from one end
# of the strip to the other and every partition, and placed by its pin at the
# east end its tree ran 3 mm and missed recovery.
set reset_cells {}
foreach inst [$block getInsts] {
  if {[regexp $reset_sync_cells [string map {\\ {}} [$inst getName]]]} {
    lappend reset_cells $inst
    set output [[$inst findITerm Q] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal] && [string match sg13g2_mux2_* [[[$iterm getInst] getMaster] getName]]} {
        lappend reset_cells [$iterm getInst]
      }
    }
  }
}
if {![llength $reset_cells]} {
  error "gplace: no cell matches $reset_sync_cells"
}
set reset_x [expr {round([to_um [[$block getDieArea] xMax]] / 2.0 * $dbu)}]
set reset_y [expr {round(($strip_low + $reset_sync_height) * $dbu)}]
foreach inst [lsort -unique $reset_cells] {
  $inst setLocation $reset_x $reset_y
  $inst setPlacementStatus FIRM
  set reset_x [expr {$reset_x + [[$inst getMaster] getWidth]}]
}
puts "gplace: [llength [lsort -unique $reset_cells]] cells of the reset synchronizer held in the middle of the strip"

# buffer the ports, then place by timing and routability and repair slew
# and load
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
buffer_ports -inputs -outputs

# buffer the test inputs, which the port buffering skips as case analysis
# holds them
foreach name $case_ports {
  set net [[$block findBTerm $name] getNet]
  set direct 0
  foreach iterm [$net getITerms] {
    if {![string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
      set direct 1
    }
  }
  if {$direct} {
    insert_buffer -buffer_cell $case_port_buffer -net [$net getName] -buffer_name ${name}_port_buffer -net_name ${name}_buffered
  }
}

# Keep the rows under the partitions for the buffers of the south pins.
# Left open, they took logic and repair buffers whose nets then ran up the
# channels, about 700 of them.
set south_buffers {}
foreach bterm [$block getBTerms] {
  if {[regexp {^(afe_|ftb_in)} [$bterm getName]] && [$bterm getNet] ne "NULL"} {
    foreach iterm [[$bterm getNet] getITerms] {
      lappend south_buffers [$iterm getInst]
    }
  }
}
set core [$block getCoreArea]
fence south_rows [to_um [$core xMin]] [to_um [$core yMin]] [to_um [$core xMax]] \
  [expr {[to_um [$core yMin]] + $south_rows * $row_height}] [lsort -unique $south_buffers]

# keep the port buffers through every later repair, which otherwise takes
# some out on the finger-touch inputs
set_opt_config -keep_port_buffers 1
set place_options {}
if {$place_seed ne ""} {
  lappend place_options -random_seed $place_seed
}
global_placement -timing_driven -routability_driven -density $place_density {*}$place_options
foreach inst [lsort -unique $reset_cells] {
  $inst setPlacementStatus PLACED
}

# Rebuild the synchronized reset as a tree by place, each buffer driving at
# most the fanout limit. Left to timing-driven placement its release ran
# through chains of 30 buffers and missed recovery.
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}
proc split_by_place {pins count} {
  set groups [list $pins]
  while {[llength $groups] < $count} {
    set widest 0
    for {set i 0} {$i < [llength $groups]} {incr i} {
      if {[llength [lindex $groups $i]] > [llength [lindex $groups $widest]]} {
        set widest $i
      }
    }
    set group [lindex $groups $widest]
    if {[llength $group] < 2} {
      break
    }
    set xs [lmap pin $group {lindex $pin 1}]
    set ys [lmap pin $group {lindex $pin 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -integer -index $axis $group]
    set half [expr {[llength $sorted] / 2}]
    set groups [lreplace $groups $widest $widest [lrange $sorted 0 $half-1] [lrange $sorted $half end]]
  }
  return $groups
}
proc build_reset_tree {pins net} {
  global reset_tree_fanout reset_tree_buffer reset_tree_count block
  if {[llength $pins] <= $reset_tree_fanout} {
    foreach pin $pins {
      [lindex $pin 0] connect $net
    }
    return
  }
  # give each branch an equal share of a tree as shallow as the fanout allows
  set depth [expr {int(ceil(log([llength $pins]) / log($reset_tree_fanout) - 1e-9))}]
  set branches [expr {int(ceil([llength $pins] / pow($reset_tree_fanout, $depth - 1)))}]
  foreach group [split_by_place $pins $branches] {
    set x [expr {round([tcl::mathop::+ {*}[lmap pin $group {lindex $pin 1}]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap pin $group {lindex $pin 2}]] / double([llength $group]))}]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $reset_tree_buffer] "reset_tree_$reset_tree_count"]
    set branch [odb::dbNet_create $block "reset_tree_${reset_tree_count}_net"]
    incr reset_tree_count
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    build_reset_tree $group $branch
  }
}
set reset_bypass ""
foreach inst $reset_cells {
  if {[string match sg13g2_mux2_* [[$inst getMaster] getName]]} {
    set reset_bypass $inst
  }
}
if {$reset_bypass eq "" || [output_net $reset_bypass] eq "NULL"} {
  error "gplace: the reset synchronizer's bypass drives no net"
}
set reset_root [output_net $reset_bypass]
set old_buffers {}
set front [list $reset_root]
while {[llength $front]} {
  set next {}
  foreach net $front {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        lappend old_buffers [$inst getName]
        lappend next [output_net $inst]
      }
    }
  }
  set front $next
}
if {[llength $old_buffers]} {
  remove_buffers {*}$old_buffers
}
set reset_root [output_net $reset_bypass]
set sinks {}
foreach iterm [$reset_root getITerms] {
  if {[$iterm isInputSignal]} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    lappend sinks [list $iterm [expr {round($x)}] [expr {round($y)}]]
  }
}
foreach sink $sinks {
  [lindex $sink 0] disconnect
}
set reset_tree_count 0
build_reset_tree $sinks $reset_root
puts "gplace: reset tree of [llength $sinks] loads through $reset_tree_count buffers, [llength $old_buffers] placement buffers taken out"

# Give every load of a tie cell a tie of its own beside it. Synthesis ties
# the reset pins of the registers without a reset to two tie cells, and the
# buffer trees that placement grew on those nets reached the CORDIC of bin 2
# with a slew of 3.9 ns (top-full-3).
set tie_buffers {}
foreach inst [$block getInsts] {
  if {![regexp {^sg13g2_tie(hi|lo)$} [[$inst getMaster] getName]]} {
    continue
  }
  set front [list [output_net $inst]]
  while {[llength $front]} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$load getMaster] getName]]
            && ![llength [[output_net $load] getBTerms]]} {
          lappend tie_buffers [$load getName]
          lappend next [output_net $load]
        }
      }
    }
    set front $next
  }
}
if {[llength $tie_buffers]} {
  remove_buffers {*}$tie_buffers
}
set tie_library [get_name [get_property [get_lib_cells */sg13g2_tiehi] library]]
repair_tie_fanout -separation $tie_separation $tie_library/sg13g2_tiehi/L_HI
repair_tie_fanout -separation $tie_separation $tie_library/sg13g2_tielo/L_LO
puts "gplace: [llength $tie_buffers] buffers taken off the tie nets"

repair_electrical -placement $place_slew_margin $place_cap_margin

# Legalize before the setup repair. Global placement leaves some cells over
# the partitions, and legalization moves those by up to 800 um.
adopt_fenced_cells
detailed_placement

# Share each tie cell among up to tie_fanout nearby cell pins on the legal
# placement, and keep every later repair off the tie nets, since a buffered
# tie net reached the CORDIC of bin 2 with a slew of 3.9 ns (top-full-3).
# Pins of the partitions and the result buffer keep a tie of their own.
proc split_ties {loads} {
  global tie_fanout tie_span
  if {[llength $loads] <= 1} {
    return [expr {[llength $loads] ? [list $loads] : {}}]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / double($::dbu)}]
  set height [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($::dbu)}]
  if {[llength $loads] <= $tie_fanout && $width <= $tie_span && $height <= $tie_span} {
    return [list $loads]
  }

  # cut a wide group in halves, and a compact one into runs of the fanout
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $loads]
  if {$width > $tie_span || $height > $tie_span} {
    set size [expr {([llength $sorted] + 1) / 2}]
  } else {
    set size $tie_fanout
  }
  set groups {}
  for {set first 0} {$first < [llength $sorted]} {incr first $size} {
    lappend groups {*}[split_ties [lrange $sorted $first [expr {$first + $size - 1}]]]
  }
  return $groups
}
if {$tie_fanout > 1} {
  foreach kind {tiehi tielo} {
    set loads {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne "sg13g2_$kind"} {
        continue
      }
      set net [output_net $inst]
      set sinks {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend sinks $iterm
        }
      }
      if {[llength $sinks] != 1 || [llength [$net getBTerms]] || [[[[lindex $sinks 0] getInst] getMaster] isBlock]} {
        continue
      }
      lassign [[[lindex $sinks 0] getInst] getLocation] x y
      lappend loads [list [lindex $sinks 0] $x $y $inst $net]
    }
    set kept 0
    foreach group [split_ties $loads] {
      lassign [lindex $group 0] - - - keeper net
      set x 0
      set y 0
      foreach load $group {
        lassign $load iterm load_x load_y tie tie_net
        incr x $load_x
        incr y $load_y
        if {$tie ne $keeper} {
          $iterm disconnect
          $iterm connect $net
          odb::dbInst_destroy $tie
          odb::dbNet_destroy $tie_net
        }
      }
      $keeper setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
      incr kept
    }
    set tie_master [[ord::get_db] findMaster sg13g2_$kind]
    set tie_area [expr {[$tie_master getWidth] * [$tie_master getHeight] / double($dbu * $dbu)}]
    puts [format "gplace: %d loads of sg13g2_%s share %d tie cells, %.0f um2 less" \
      [llength $loads] $kind $kept [expr {([llength $loads] - $kept) * $tie_area}]]
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[regexp {^sg13g2_tie(hi|lo)$} [[$inst getMaster] getName]]} {
      [output_net $inst] setDoNotTouch 1
    }
  }
}
estimate_parasitics -placement

# repair setup on the long wires between the strip's ends and the partitions,
# then the slews that the new buffers leave
repair_timing -setup
repair_electrical -placement $place_slew_margin $place_cap_margin
adopt_fenced_cells
detailed_placement

set build $build_dir
set stage 5_gplace
source flow/report.tcl
write_db $build_dir/5_gplace.odb
