# Partition macro columns

# Find the macros by master
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $macro_master} {
    lappend macros $inst
  }
}
if {[llength $macros] != $macro_count} {
  error "macros: found [llength $macros] of $macro_master, expected $macro_count"
}

# Order them west to east, by patterns on the names without escapes
set ordered {}
foreach pattern $macro_order {
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros] {
    if {[regexp $pattern [string map {\\ {}} [$inst getName]]] && $inst ni $ordered} {
      lappend ordered $inst
    }
  }
}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros] {
  if {$inst ni $ordered} {
    lappend ordered $inst
  }
}

# Depth of the VDDARRAY! pins from the pin edge, which is the master's y = 0
set master [[lindex $macros 0] getMaster]
set column_width [expr {double([$master getHeight]) / $dbu}]
set column_height [expr {double([$master getWidth]) / $dbu}]
set array_low $column_width
set array_high 0.0
foreach mpin [[$master findMTerm VDDARRAY!] getMPins] {
  foreach box [$mpin getGeometry] {
    set array_low [expr {min($array_low, double([$box yMin]) / $dbu)}]
    set array_high [expr {max($array_high, double([$box yMax]) / $dbu)}]
  }
}
set array_depth [expr {($array_low + $array_high) / 2}]
set periphery_high $column_width
foreach mpin [[$master findMTerm VDD!] getMPins] {
  foreach box [$mpin getGeometry] {
    set periphery_high [expr {min($periphery_high, double([$box yMax]) / $dbu)}]
  }
}

# Column offsets from the first strap of the pattern, west edges in microns.
# R90 turns the pin edge east and R270 west. Each column puts a VDD strap
# centre over the middle of its VDDARRAY! pins.
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set r90_strap [expr {$column_width - $array_depth}]
set r270_strap $array_depth
set columns {}
set x [expr {-$r90_strap}]
set count 0
foreach inst $ordered {
  if {$count % 2 == 0} {
    set orient R90
    if {$count > 0} {
      set edge [expr {$x + $back_gap_min}]
      set steps [expr {ceil(($edge + $r90_strap) / $strap_pitch)}]
      set x [expr {$steps * $strap_pitch - $r90_strap}]
    }
  } else {
    set orient R270
    set edge [expr {$x + $channel_min}]
    set steps [expr {ceil(($edge + $r270_strap) / $strap_pitch)}]
    set x [expr {$steps * $strap_pitch - $r270_strap}]
    set channel [expr {$x - ($column_x + $column_width)}]
    if {$channel > $channel_max} {
      error [format "macros: channel of %.2f um is wider than %.2f um" $channel $channel_max]
    }
  }
  set column_x $x
  lappend columns $inst $orient $x
  set x [expr {$x + $column_width}]
  incr count
}
set group_width [expr {$x - [lindex $columns 2]}]

# Centre the group on the core, keeping the straps' pattern. The grid puts
# the first VDD strap's centre at the strap offset from the core's west edge.
set strap_first [expr {$core_left + $strap_offset}]
set target [expr {($core_left + $core_right - $group_width) / 2 - [lindex $columns 2]}]
set shift [expr {$strap_first + round(($target - $strap_first) / $strap_pitch) * $strap_pitch}]
set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]
set y [expr {$core_bottom + floor(($core_top - $core_bottom - $column_height) / 2 / $row_height) * $row_height}]
foreach {inst orient x} $columns {
  set left [expr {round(($x + $shift) * 200) / 200.0}]
  if {$left < $core_left || $left + $column_width > $core_right} {
    error "macros: [$inst getName] does not fit in the core"
  }
  $inst setOrient $orient
  $inst setLocation [expr {round($left * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "macros: %s %s at %.3f %.3f to %.3f %.3f" [$inst getName] $orient \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

# Check each column against the straps
set vss_step [expr {$strap_width + $strap_spacing}]
foreach inst $macros {
  set box [$inst getBBox]
  set left [expr {double([$box xMin]) / $dbu}]
  set right [expr {double([$box xMax]) / $dbu}]
  set over {VDD {} VSS {}}
  foreach {net start} [list VDD $strap_first VSS [expr {$strap_first + $vss_step}]] {
    set first [expr {int(floor(($left - $start) / $strap_pitch))}]
    for {set k $first} {$start + $k * $strap_pitch < $right + $strap_pitch} {incr k} {
      set centre [expr {$start + $k * $strap_pitch}]
      set low [expr {$centre - $strap_width / 2}]
      set high [expr {$centre + $strap_width / 2}]
      if {$high > $left - $macro_halo_x && $low < $right + $macro_halo_x} {
        if {$low < $left || $high > $right} {
          error [format "macros: a %s strap at %.2f um stands over the edge or halo of %s" $net $centre [$inst getName]]
        }
        dict lappend over $net [expr {$centre - $left}]
      }
    }
  }
  # Depth of each strap from the pin edge
  set orient [$inst getOrient]
  set depths {}
  foreach offset [dict get $over VDD] {
    lappend depths [expr {$orient eq "R90" ? $column_width - $offset : $offset}]
  }
  set on_array 0
  set on_periphery 0
  foreach depth $depths {
    if {$depth - $strap_width / 2 >= $array_low && $depth + $strap_width / 2 <= $array_high} {
      set on_array 1
    } elseif {$depth + $strap_width / 2 <= $periphery_high} {
      set on_periphery 1
    }
  }
  if {!$on_array || !$on_periphery || ![llength [dict get $over VSS]]} {
    error "macros: [$inst getName] lacks a VDD strap over VDDARRAY!, one over VDD! or a VSS strap"
  }
}

# Keep-outs: no rows, and a hard blockage, within the halo of each macro
cut_rows -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y
foreach inst $macros {
  set box [$inst getBBox]
  set halo_x [expr {round($macro_halo_x * $dbu)}]
  set halo_y [expr {round($macro_halo_y * $dbu)}]
  odb::dbBlockage_create $block [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
    [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]
}
