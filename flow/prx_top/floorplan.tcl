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

# Every change that the stage makes to a derived outline is reported here
# and in the floorplan report. A given outline is never changed: one that does
# not fit, or does not lie on whole rows and sites, stops the stage.
set outline_changes {}
proc outline_change {text} {
  global outline_changes
  lappend outline_changes $text
  puts "floorplan: $text"
}
proc fmt {value} {
  return [format %.2f $value]
}

# solve the outline for the aspect ratio, with the core a band inside the die
set row_width [expr {$part_count * $part_width + ($part_count - 1) * $channel}]
set least_width [expr {$row_width + 2 * ($band + $side_margin)}]
set derived [expr {[llength $outline] != 2}]
if {!$derived} {
  lassign $outline die_width die_height
} elseif {$outline_method eq "partition_row"} {
  # Take the width from the partition row and the height from the
  # cell area of the final layout, since ties and repair buffers come after
  # synthesis.
  set die_width [expr {ceil(($least_width - 2 * $band) / $site_width - 1e-9) * $site_width + 2 * $band}]
  outline_change "width rounded up from [fmt $least_width] um to [fmt $die_width] um, whole sites"
  set core_needed [expr {$part_area + ($final_cell_area + $sram_area) / $free_utilization}]
  set die_height [expr {$core_needed / ($die_width - 2 * $band) + 2 * $band}]
  if {$die_area_max ne "" && $die_width * $die_height > $die_area_max} {
    set lowered [expr {$die_area_max / $die_width}]
    outline_change "height lowered from [fmt $die_height] um to [fmt $lowered] um for the die-area goal of [format %.0f $die_area_max] um2"
    set die_height $lowered
  }
} else {
  set a $aspect_ratio
  set b $band
  set die_height [expr {(2 * $b * ($a + 1) + sqrt(4 * $b * $b * ($a + 1) ** 2 - 4 * $a * (4 * $b * $b - $core_needed))) / (2 * $a)}]
  set die_width [expr {$a * $die_height}]
}

# widen the outline if the partition row and its side margins do not fit
if {$die_width < $least_width - 1e-6} {
  if {!$derived} {
    error "floorplan: the given die width of [fmt $die_width] um is under the [fmt $least_width] um that the partition row and its side margins need"
  }
  set widened_height [expr {$core_needed / ($least_width - 2 * $band) + 2 * $band}]
  outline_change "width raised from [fmt $die_width] um to [fmt $least_width] um for the partition row, height from [fmt $die_height] um to [fmt $widened_height] um"
  set die_width $least_width
  set die_height $widened_height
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
if {$die_height < $least_height - 1e-6} {
  if {!$derived} {
    error "floorplan: the given die height of [fmt $die_height] um is under the [fmt $least_height] um that the top strip needs"
  }
  outline_change "height raised from [fmt $die_height] um to [fmt $least_height] um for the top strip"
  set die_height $least_height
}

# A given outline must lie on whole rows and sites inside its bands.
if {!$derived} {
  set rows_exact [expr {($die_height - 2 * $band) / $row_height}]
  set sites_exact [expr {($die_width - 2 * $band) / $site_width}]
  if {abs($rows_exact - round($rows_exact)) > 1e-6 || abs($sites_exact - round($sites_exact)) > 1e-6} {
    error "floorplan: the given die [fmt $die_width] x [fmt $die_height] um leaves [format %.3f $sites_exact] sites and [format %.3f $rows_exact] rows, not whole ones"
  }
  set rows [expr {round($rows_exact)}]
} else {
  # A derived core takes the nearest whole row, rows added for the strip or
  # taken off for the goal
  set rows_exact [expr {($die_height - 2 * $band) / $row_height}]
  set rows [expr {round($rows_exact)}]
  while {$rows * $row_height + 2 * $band < $least_height - 1e-6} {
    incr rows
  }
  set snapped_width [expr {ceil(($die_width - 2 * $band) / $site_width - 1e-9) * $site_width + 2 * $band}]
  if {$die_area_max ne ""} {
    while {$snapped_width * ($rows * $row_height + 2 * $band) > $die_area_max} {
      incr rows -1
    }
  }
  if {$rows * $row_height + 2 * $band < $least_height - 1e-6} {
    error "floorplan: the die-area goal leaves [fmt [expr {$rows * $row_height + 2 * $band}]] um of height, under the least of [fmt $least_height] um"
  }
  outline_change "height rounded from [fmt $die_height] um ([format %.3f $rows_exact] rows) to [fmt [expr {$rows * $row_height + 2 * $band}]] um ($rows rows)"
  if {$snapped_width - $die_width > 1e-6} {
    outline_change "width rounded up from [fmt $die_width] um to [fmt $snapped_width] um, whole sites"
  }
}
set sites [expr {int(ceil(($die_width - 2 * $band) / $site_width - 1e-9))}]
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
if {[llength $outline_changes]} {
  foreach change $outline_changes {
    puts $report [format "%-42s %s" "outline change" $change]
  }
} else {
  puts $report [format "%-42s %s" "outline change" "none, the outline is given"]
}
close $report

write_db $build_dir/1_floorplan.odb
