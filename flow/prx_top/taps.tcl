# Supply taps and trunk breaks

proc to_dbu {value} {
  return [expr {10 * round($value * $::dbu / 10.0)}]
}
proc edge_box {net layer y_low y_high} {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $layer
          && [$box yMin] == $y_low && [$box yMax] == $y_high
          && [$box getDX] > [[$::block getDieArea] dx] / 2} {
        return [list $swire $box]
      }
    }
  }
  error "taps: no [$net getName] trunk on [$layer getName] from $y_low to $y_high"
}
proc via_top_layer {box} {
  set via [$box getTechVia]
  if {$via eq "NULL"} {
    set via [$box getBlockVia]
  }
  return [$via getTopLayer]
}

set top_layer [[[ord::get_db] getTech] findLayer TopMetal2]
set via [[[ord::get_db] getTech] findVia TopVia2EWNS]
set via_pitch 1.96
set strap_space 1.64
set strap_layer [[[ord::get_db] getTech] findLayer TopMetal1]
set power [$block findNet $power_net]
set ground [$block findNet $ground_net]
set die_width [to_um [[$block getDieArea] xMax]]
set die_height [to_um [[$block getDieArea] yMax]]

set power_term [odb::dbBTerm_create $power $power_net]
$power_term setSigType POWER
$power_term setIoType INOUT
$power_term setSpecial
set ground_term [odb::dbBTerm_create $ground $ground_net]
$ground_term setSigType GROUND
$ground_term setIoType INOUT
$ground_term setSpecial

# drop the TopMetal1 ends that the partitions cut off in the edge bands
# Each joins only one trunk, and a break in the outer trunk would leave it
# floating.
foreach net [list $power $ground] {
  foreach swire [$net getSWires] {
    set ends {}
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $strap_layer
          && ([$box yMax] <= [to_dbu $band] || [$box yMin] >= [to_dbu [expr {$die_height - $band}]])} {
        lappend ends [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        odb::dbSBox_destroy $box
      }
    }
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        foreach end $ends {
          lassign $end x0 y0 x1 y1
          if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
            odb::dbSBox_destroy $box
            break
          }
        }
      }
    }
  }
}

# end the VDD straps on TopMetal1 at the inner trunk
# A VDD strap needs only its own trunk, and over the outer VSS trunk it would
# stand in the way of the bridges at the trunk's breaks.
set inner_south [to_dbu [expr {$trunk_width + $trunk_spacing}]]
set inner_north [to_dbu [expr {$die_height - $trunk_width - $trunk_spacing}]]
set trimmed 0
foreach swire [$power getSWires] {
  foreach box [$swire getWires] {
    if {[$box isVia] || [$box getTechLayer] ne $strap_layer || [$box getDY] < [$box getDX]} {
      continue
    }
    set y0 [expr {max([$box yMin], $inner_south)}]
    set y1 [expr {min([$box yMax], $inner_north)}]
    if {$y0 != [$box yMin] || $y1 != [$box yMax]} {
      set coordinates [list [$box xMin] $y0 [$box xMax] $y1]
      set type [$box getWireShapeType]
      odb::dbSBox_destroy $box
      odb::dbSBox_create $swire $strap_layer {*}$coordinates $type
      incr trimmed
    }
  }
}
puts "taps: $trimmed VDD straps on TopMetal1 end at the inner trunks"

foreach edge {south north} {
  # find the outer VSS trunk and the inner VDD trunk of this edge
  if {$edge eq "south"} {
    set outer_low 0.0
    set inner_low [expr {$trunk_width + $trunk_spacing}]
  } else {
    set outer_low [expr {$die_height - $trunk_width}]
    set inner_low [expr {$die_height - 2 * $trunk_width - $trunk_spacing}]
  }
  set outer_high [expr {$outer_low + $trunk_width}]
  set inner_high [expr {$inner_low + $trunk_width}]
  lassign [edge_box $ground $top_layer [to_dbu $outer_low] [to_dbu $outer_high]] outer_wire outer_box
  set inner_wire [lindex [edge_box $power $top_layer [to_dbu $inner_low] [to_dbu $inner_high]] 0]
  set trunk_x0 [$outer_box xMin]
  set trunk_x1 [$outer_box xMax]
  set shape [$outer_box getWireShapeType]

  # break the outer trunk around each VDD stub, and drop its vias there
  set pieces {}
  set start $trunk_x0
  foreach fraction $tap_fractions {
    set centre [expr {$fraction * $die_width}]
    set stub_x0 [expr {$centre - $tap_offset - $tap_width / 2.0}]
    set stub_x1 [expr {$stub_x0 + $tap_width}]
    set gap_x0 [to_dbu [expr {$stub_x0 - $trunk_spacing}]]
    set gap_x1 [to_dbu [expr {$stub_x1 + $trunk_spacing}]]
    lappend pieces [list $start $gap_x0]
    set start $gap_x1
    foreach swire [$ground getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] && [via_top_layer $box] eq $top_layer
            && [$box xMax] > $gap_x0 && [$box xMin] < $gap_x1
            && [$box yMax] > [to_dbu $outer_low] && [$box yMin] < [to_dbu $outer_high]} {
          odb::dbSBox_destroy $box
        }
      }
    }

    # run the VDD stub from the die edge through the gap onto the inner trunk
    if {$edge eq "south"} {
      set stub_y0 $outer_low
      set stub_y1 $inner_high
    } else {
      set stub_y0 $inner_low
      set stub_y1 $outer_high
    }
    odb::dbSBox_create $inner_wire $top_layer [to_dbu $stub_x0] [to_dbu $stub_y0] \
      [to_dbu $stub_x1] [to_dbu $stub_y1] STRIPE

    # add the pair's pins where the chip's grid lands, VDD to the west
    set pin [odb::dbBPin_create $power_term]
    odb::dbBox_create $pin $top_layer [to_dbu $stub_x0] [to_dbu $outer_low] \
      [to_dbu $stub_x1] [to_dbu $outer_high]
    $pin setPlacementStatus FIRM
    set ground_x0 [expr {$centre + $tap_offset - $tap_width / 2.0}]
    set pin [odb::dbBPin_create $ground_term]
    odb::dbBox_create $pin $top_layer [to_dbu $ground_x0] [to_dbu $outer_low] \
      [to_dbu [expr {$ground_x0 + $tap_width}]] [to_dbu $outer_high]
    $pin setPlacementStatus FIRM
    puts [format "taps: %s edge at %.0f%%, VDD %.2f to %.2f, VSS %.2f to %.2f um" $edge \
      [expr {100 * $fraction}] $stub_x0 $stub_x1 $ground_x0 [expr {$ground_x0 + $tap_width}]]
  }
  lappend pieces [list $start $trunk_x1]

  odb::dbSBox_destroy $outer_box
  foreach piece $pieces {
    lassign $piece x0 x1
    odb::dbSBox_create $outer_wire $top_layer $x0 [to_dbu $outer_low] $x1 [to_dbu $outer_high] $shape
  }

  # Bridge each break of the outer trunk on TopMetal1, under the VDD stub.
  # Without it a VSS tap, 15 um east of a break, feeds its trunk only to the
  # east. A bridge that would come near a VDD shape on TopMetal1 is left out.
  set bridges 0
  foreach piece [lrange $pieces 0 end-1] next [lrange $pieces 1 end] {
    set x0 [expr {[lindex $piece 1] - [to_dbu $bridge_reach]}]
    set x1 [expr {[lindex $next 0] + [to_dbu $bridge_reach]}]
    set y0 [to_dbu $outer_low]
    set y1 [to_dbu $outer_high]

    # reach over a VSS strap that ends closer than the spacing to the bridge,
    # which the router flags between the two shapes (run top-r2-2)
    foreach swire [$ground getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $strap_layer
            && [$box yMax] > $y0 && [$box yMin] < $y1} {
          if {[$box xMin] > $x1 && [$box xMin] < $x1 + [to_dbu $strap_space]} {
            set x1 [$box xMax]
          } elseif {[$box xMax] < $x0 && [$box xMax] > $x0 - [to_dbu $strap_space]} {
            set x0 [$box xMin]
          }
        }
      }
    }
    set clear 1
    foreach swire [$power getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $strap_layer
            && [$box xMax] > $x0 - [to_dbu $strap_space] && [$box xMin] < $x1 + [to_dbu $strap_space]
            && [$box yMax] > $y0 - [to_dbu $strap_space] && [$box yMin] < $y1 + [to_dbu $strap_space]} {
          set clear 0
        }
      }
    }
    if {!$clear} {
      puts [format "taps: %s edge, no bridge over the break at %.2f um, a VDD strap is near" $edge [expr {[lindex $piece 1] / double($dbu)}]]
      continue
    }
    odb::dbSBox_create $outer_wire $strap_layer $x0 $y0 $x1 $y1 STRIPE

    # put cuts on both pieces, clear of the trunk's own vias there
    set taken {}
    foreach swire [$ground getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] && [via_top_layer $box] eq $top_layer
            && [$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
          lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    foreach {side_x0 side_x1} [list $x0 [lindex $piece 1] [lindex $next 0] $x1] {
      for {set x [expr {$side_x0 + 950}]} {$x + 950 <= $side_x1} {incr x [to_dbu $via_pitch]} {
        for {set y [expr {$y0 + 950}]} {$y + 950 <= $y1} {incr y [to_dbu $via_pitch]} {
          set free 1
          foreach other $taken {
            lassign $other other_x0 other_y0 other_x1 other_y1
            if {$other_x1 > $x - 2010 && $other_x0 < $x + 2010 && $other_y1 > $y - 2010 && $other_y0 < $y + 2010} {
              set free 0
            }
          }
          if {$free} {
            odb::dbSBox_create $outer_wire $via $x $y STRIPE
          }
        }
      }
    }
    incr bridges
  }
  puts "taps: $edge edge, $bridges of [expr {[llength $pieces] - 1}] trunk breaks bridged on TopMetal1"
}

# join the partitions' TopMetal1 supply pins to the south trunks
# Each pin strap that reaches a partition's south edge gets a TopMetal1 stub
# down to the trunk of its net and an array of TopVia2 cuts there, so that
# the south taps feed the partitions from below as well as through the
# channels. A stub that would stand closer than the spacing to another
# TopMetal1 shape, or over a break in its trunk, is left out.
set existing {}
foreach net [list $power $ground] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $strap_layer && [$box yMin] < [to_dbu $band]} {
        lappend existing [list [$box xMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
proc trunk_under {net layer x_low x_high y_low y_high} {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $layer && [$box xMin] <= $x_low && [$box xMax] >= $x_high
          && [$box yMin] <= $y_low && [$box yMax] >= $y_high} {
        return 1
      }
    }
  }
  return 0
}
set stubs 0
set stub_count [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $part_master} {
    continue
  }
  lassign [$inst getLocation] origin_x origin_y
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type eq "POWER"} {
      set net $power
      set trunk_low [to_dbu [expr {$trunk_width + $trunk_spacing}]]
    } elseif {$type eq "GROUND"} {
      set net $ground
      set trunk_low 0
    } else {
      continue
    }
    set trunk_high [expr {$trunk_low + [to_dbu $trunk_width]}]
    set swire [lindex [$net getSWires] 0]
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[$shape getTechLayer] ne $strap_layer || [$shape yMin] != 0 || [$shape getDY] < [$shape getDX]} {
          continue
        }
        set x0 [expr {$origin_x + [$shape xMin]}]
        set x1 [expr {$origin_x + [$shape xMax]}]
        set centre [expr {($x0 + $x1) / 2}]
        set clear 1
        foreach other $existing {
          lassign $other other_x0 other_x1 other_top
          if {$other_x1 > $x0 - [to_dbu $strap_space] && $other_x0 < $x1 + [to_dbu $strap_space] && $other_top > $trunk_low} {
            set clear 0
          }
        }
        # put as many columns of cuts across the stub as its width holds,
        # each cut's pad inside the strap
        set columns [expr {([$shape getDX] - 1900) / [to_dbu $via_pitch] + 1}]
        set first_x [expr {$centre - ($columns - 1) * [to_dbu $via_pitch] / 2}]
        set last_x [expr {$first_x + ($columns - 1) * [to_dbu $via_pitch]}]
        set first_cut [expr {$trunk_low + 950}]
        if {!$clear || ![trunk_under $net $top_layer [expr {$first_x - 950}] [expr {$last_x + 950}] $trunk_low $trunk_high]} {
          continue
        }
        odb::dbSBox_create $swire $strap_layer $x0 $trunk_low $x1 $origin_y STRIPE
        for {set x $first_x} {$x <= $last_x} {incr x [to_dbu $via_pitch]} {
          for {set y $first_cut} {$y + 950 <= $trunk_high} {incr y [to_dbu $via_pitch]} {
            odb::dbSBox_create $swire $via $x $y STRIPE
          }
        }
        lappend existing [list $x0 $x1 $origin_y]
        incr stubs
        dict incr stub_count [$net getName]
      }
    }
  }
}
puts "taps: $stubs partition pin straps joined to the south trunks ($stub_count)"

# check that each net is joined from its taps
foreach net [list $power_net $ground_net] {
  check_power_grid -net $net -floorplanning
}
