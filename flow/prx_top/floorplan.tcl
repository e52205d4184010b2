# Top-level floorplan

source flow/prx_top/load.tcl

# sum the areas that the outline must hold
set cell_area 0.0
set sram_area 0.0
set parts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {$name eq $part_master} {
    lappend parts $inst
    set part_width [expr {[$master getWidth] / double($dbu)}]
    set part_height [expr {[$master getHeight] / double($dbu)}]
  } elseif {[$master isBlock]} {
    set sram_area [expr {$sram_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  } else {
    set excepted 0
    foreach {pattern reason} $scan_exceptions {
      if {[regexp $pattern [string map {\\ {}} [$inst getName]]]} {
        set excepted 1
      }
    }
    if {[dict exists $scan_twins $name] && !$excepted} {
      set master [[ord::get_db] findMaster [dict get $scan_twins $name]]
    }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}
set part_count [llength $parts]
if {$part_count != 4} {
  error "floorplan: expected 4 instances of $part_master, found $part_count"
}
set part_area [expr {$part_count * $part_width * $part_height}]
set core_needed [expr {$part_area + ($placement_growth * $cell_area + $sram_area) / $free_utilization}]

# solve the outline for the aspect ratio, with the core a band inside the die
set row_width [expr {$part_count * $part_width + ($part_count - 1) * $channel}]
if {[llength $outline] == 2} {
  lassign $outline die_width die_height
} elseif {$outline_method eq "partition_row"} {
  # Take the width from the partition row and the height from the
  # cell area of the final layout, since ties and repair buffers come after
  # synthesis.
  set die_width [expr {$row_width + 2 * ($band + $side_margin)}]
  set core_needed [expr {$part_area + ($final_cell_area + $sram_area) / $free_utilization}]
  set die_height [expr {$core_needed / ($die_width - 2 * $band) + 2 * $band}]
  if {$die_width * $die_height > $die_area_max} {
    puts "floorplan: lowering the die from [format %.2f $die_height] um to the die-area goal"
    set die_height [expr {$die_area_max / $die_width}]
  }
} else {
  set a $aspect_ratio
  set b $band
  set die_height [expr {(2 * $b * ($a + 1) + sqrt(4 * $b * $b * ($a + 1) ** 2 - 4 * $a * (4 * $b * $b - $core_needed))) / (2 * $a)}]
  set die_width [expr {$a * $die_height}]
}

# widen the outline if the partition row and its side margins do not fit
set least_width [expr {$row_width + 2 * ($band + $side_margin)}]
if {$die_width < $least_width} {
  puts "floorplan: widening the die from $die_width to $least_width um for the partition row"
  set die_width $least_width
  set die_height [expr {$core_needed / ($die_width - 2 * $band) + 2 * $band}]
}

# raise the outline if the strip cannot hold a stack of the result buffer and a band of rows
set result_height 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $result_master} {
    set result_height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
  }
}
if {$result_arrangement eq "row"} {
  set least_strip [expr {$result_height + $result_pin_keep_out + $strip_rows_min * $row_height}]
} else {
  set least_strip [expr {2 * $result_height + $result_stack_gap + $strip_rows_min * $row_height}]
}
set least_height [expr {2 * $band + $south_rows * $row_height + $part_height + $least_strip}]
if {$die_height < $least_height} {
  puts "floorplan: raising the die from $die_height to $least_height um for the top strip"
  set die_height $least_height
}

# snap the core to whole rows and sites, within the goal where one is set
set rows [expr {int(ceil(($die_height - 2 * $band) / $row_height))}]
if {$outline_method eq "partition_row"} {
  set snapped_width [expr {ceil(($die_width - 2 * $band) / $site_width) * $site_width + 2 * $band}]
  while {$snapped_width * ($rows * $row_height + 2 * $band) > $die_area_max} {
    incr rows -1
  }
  if {$rows * $row_height + 2 * $band < $least_height} {
    error "floorplan: the die-area goal leaves [format %.2f [expr {$rows * $row_height + 2 * $band}]] um of height, under the least of [format %.2f $least_height] um"
  }
}
set sites [expr {int(ceil(($die_width - 2 * $band) / $site_width))}]
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
set die_width [expr {$core_width + 2 * $band}]
set die_height [expr {$core_height + 2 * $band}]
set free_area [expr {$core_width * $core_height - $part_area}]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $band $band [expr {$band + $core_width}] [expr {$band + $core_height}]]

# lay the tracks on the cells' own pitches, as in the partition
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}

# Lay the TopMetal1 tracks at its width and spacing of 1.64 um each. The
# top routes signals on TopMetal1, and on the platform's pitch of 2.28 um
# two wires on neighbouring tracks break the spacing rule.
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# record the derivation
set report [open $build_dir/floorplan.rpt w]
foreach {label value} [list \
    "standard cells, scan flops counted (um2)" [format %.0f $cell_area] \
    "top SRAMs (um2)" [format %.0f $sram_area] \
    "partitions (um2)" [format %.0f $part_area] \
    "partition (um)" [format "%.2f x %.2f" $part_width $part_height] \
    "die (um)" [format "%.2f x %.2f" $die_width $die_height] \
    "aspect ratio" [format %.3f [expr {$die_width / $die_height}]] \
    "core (um)" [format "%.2f x %.2f" $core_width $core_height] \
    "free area (um2)" [format %.0f $free_area] \
    "free area utilization at synthesis (%)" [format %.1f [expr {100 * ($cell_area + $sram_area) / $free_area}]] \
    "free area utilization expected placed (%)" [format %.1f [expr {100 * ($placement_growth * $cell_area + $sram_area) / $free_area}]] \
    "side margin (um)" [format %.2f [expr {($core_width - $row_width) / 2.0}]] \
    "die area (um2)" [format %.0f [expr {$die_width * $die_height}]]] {
  puts $report [format "%-42s %s" $label $value]
  puts [format "floorplan: %-42s %s" $label $value]
}
if {$outline_method eq "partition_row"} {
  foreach {label value} [list \
      "final cell area assumed (um2)" [format %.0f $final_cell_area] \
      "free area utilization expected final (%)" [format %.1f [expr {100 * ($final_cell_area + $sram_area) / $free_area}]]] {
    puts $report [format "%-42s %s" $label $value]
    puts [format "floorplan: %-42s %s" $label $value]
  }
}
close $report

write_db $build_dir/1_floorplan.odb
