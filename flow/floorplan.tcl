# Floorplan

source flow/load.tcl

# Netlist, wire parasitics and constraints
read_verilog $::env(PRX_NETLIST)
link_design $level
source $platform/setRC.tcl
read_sdc constraints/$level.sdc

# Sum the area, flops as their scan twins
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[dict exists $scan_twins $name]} {
    set excepted 0
    foreach {pattern reason} $scan_exceptions {
      if {[regexp $pattern [string map {\\ {}} [$inst getName]]]} {
        set excepted 1
      }
    }
    if {!$excepted} {
      set master [[ord::get_db] findMaster [dict get $scan_twins $name]]
    }
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "floorplan: cells %.0f um2, macros %.0f um2" $cell_area $macro_area]

# Core size, tall enough for the macro columns and their bands
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set width [expr {sqrt($core_area / $aspect)}]
set height [expr {$core_area / $width}]
set column_height 0.0
foreach master_name $macro_masters {
  set master [[ord::get_db] findMaster $master_name]
  set column_height [expr {max($column_height, double([$master getWidth]) / $dbu)}]
}
set height_min [expr {$column_height + 2 * $band_min}]
if {$height < $height_min} {
  set height $height_min
  set width [expr {$core_area / $height}]
}

# Round to whole sites and rows
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findSite $site_name]
  if {$found ne "NULL"} {
    set site $found
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set width [expr {ceil($width / $site_width) * $site_width}]
set height [expr {ceil($height / $row_height) * $row_height}]

# Take the core frozen at RTL freeze where the settings give one, so that a
# later netlist keeps the outline that the top and the hand-off were built
# on. The derived core is still reported beside it.
if {[info exists frozen_core] && $frozen_core ne ""} {
  lassign $frozen_core frozen_width frozen_height
  foreach {value step what} [list $frozen_width $site_width sites $frozen_height $row_height rows] {
    set count [expr {$value / $step}]
    if {abs($count - round($count)) > 1e-6} {
      error [format "floorplan: frozen core side %.2f um is not a whole number of %s (%.3f)" $value $what $count]
    }
  }
  puts [format "floorplan: derived core %.2f x %.2f um (%.1f%% in the frozen core), frozen core %.2f x %.2f um taken" \
    $width $height [expr {100.0 * ($cell_area + $macro_area) / $frozen_width / $frozen_height}] $frozen_width $frozen_height]
  set width $frozen_width
  set height $frozen_height
}
set die_width [expr {$width + 2 * $core_margin_x}]
set die_height [expr {$height + 2 * $core_margin_y}]
puts [format "floorplan: core %.2f x %.2f um, die %.2f x %.2f um" $width $height $die_width $die_height]

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$core_margin_x + $width}] [expr {$core_margin_y + $height}]]

# Tracks on the cells' own pitches
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal $signal_layers

# Pins
source flow/$level/pins.tcl
place_pins -hor_layers $pin_hor_layers -ver_layers $pin_ver_layers
set unplaced {}
foreach bterm [$block getBTerms] {
  set bpins [$bterm getBPins]
  if {![llength $bpins] || [[lindex $bpins 0] getPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "floorplan: pins left unplaced: [lrange $unplaced 0 9]"
}

report_design_area
write_db $build/1_floorplan.odb
