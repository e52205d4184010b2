# Static drop and wire currents of one level

# Inputs
proc supply_setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default ne ""} {
    return $default
  }
  error "supply: $name is not set"
}
set level [supply_setting PRX_SUPPLY_LEVEL]
set database [supply_setting PRX_SUPPLY_DB]
set out_dir [supply_setting PRX_SUPPLY_OUT]
set power_file [supply_setting PRX_SUPPLY_POWER none]
set spef_file [supply_setting PRX_SUPPLY_SPEF]
set scale [supply_setting PRX_SUPPLY_SCALE]
set supply_volts 1.08
set nets {VDD VSS}
if {$level ni {prx_part prx_top}} {
  error "supply: unknown level $level"
}
foreach name [list $database $spef_file] {
  if {![file isfile $name]} {
    error "supply: $name is missing"
  }
}
file mkdir $out_dir
puts "supply: $level from $database, power times $scale"

# Slow corner views, which the estimate of the power needs
source flow/kit.tcl
read_liberty $kit_cell_lib
if {$level eq "prx_part"} {
  read_liberty [kit_macro_view RM_IHPSG13_1P_64x64_c2_bm_bist lib]
} else {
  read_liberty [kit_macro_view RM_IHPSG13_2P_256x32_c2_bm_bist lib]
  read_liberty [supply_setting PRX_PART_ABSTRACT]/prx_part_slow.lib
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::env(PRX_MODE) func
set ::clock_tree_built [supply_setting PRX_SUPPLY_CLOCK_TREE]
read_sdc constraints/$level.sdc
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
read_spef $spef_file

# Power of each instance at the workload
# Sign-off's power check writes one line per instance of the final netlist.
# Without it the power is an estimate at an activity of 0.2 on every net,
# the basis of the specification's estimate.
set instance_power [dict create]
if {[file isfile $power_file]} {
  set power_basis "workload $power_file"
  set input [open $power_file]
  set header [split [gets $input] \t]
  set name_column [lsearch -exact $header instance]
  set total_column [lsearch -exact $header total_w]
  if {$name_column < 0 || $total_column < 0} {
    error "supply: $power_file has no instance and total_w columns"
  }
  while {[gets $input line] >= 0} {
    set fields [split $line \t]
    dict set instance_power [lindex $fields $name_column] [lindex $fields $total_column]
  }
  close $input
} else {
  set power_basis "estimate at activity 0.2"
  set_power_activity -global -activity 0.2
  set scene [sta::cmd_scene]
  foreach cell [get_cells *] {
    dict set instance_power [string map {\\ {}} [get_full_name $cell]] [lindex [sta::instance_power $cell $scene] 3]
  }
}
puts "supply: power from $power_basis"

# Each copy of the partition draws the power of the partition's own analysis
set part_copies {}
if {$level eq "prx_top"} {
  set part_summary [open [supply_setting PRX_SUPPLY_PART_SUMMARY]]
  set part_watts ""
  while {[gets $part_summary line] >= 0} {
    if {[regexp {^power_w (\S+)$} $line -> value]} {
      set part_watts [expr {$value / $scale}]
    }
  }
  close $part_summary
  if {$part_watts eq ""} {
    error "supply: the partition's summary has no power_w line"
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "prx_part"} {
      lappend part_copies [$inst getName]
      dict set instance_power [$inst getName] $part_watts
    }
  }
  if {[llength $part_copies] != 4} {
    error "supply: the top holds [llength $part_copies] partitions"
  }
}

# Apply a deliberate fault, to see the checks fail
set override_file [supply_setting PRX_SUPPLY_OVERRIDE none]
if {$override_file ne "none"} {
  if {![file isfile $override_file]} {
    error "supply: $override_file is missing"
  }
  set input [open $override_file]
  while {[gets $input line] >= 0} {
    if {[regexp {^\s*(#|$)} $line]} {
      continue
    }
    if {![regexp {^\s*(\S+)\s+([0-9.eE+-]+)\s*$} $line -> name watts]} {
      error "supply: $override_file: cannot read '$line'"
    }
    if {[$block findInst $name] eq "NULL"} {
      error "supply: $override_file names no instance $name"
    }
    dict set instance_power [string map {\\ {}} $name] $watts
    puts "supply: $name draws $watts W from $override_file"
  }
  close $input
}

# The power figures must be those of this netlist
set unmatched {}
set total 0.0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $instance_power $name]} {
    set watts [dict get $instance_power $name]
    dict unset instance_power $name
  } else {
    lappend unmatched $name
    continue
  }
  set watts [expr {$scale * $watts}]
  set total [expr {$total + $watts}]
  set_pdnsim_inst_power -inst [$inst getName] -power $watts
  set inst_watts([$inst getName]) $watts
}
if {[llength $unmatched] || [dict size $instance_power]} {
  error "supply: the power figures are not of this netlist: [llength $unmatched] instances have none\
    (such as [lrange $unmatched 0 2]), [dict size $instance_power] figures name no instance\
    (such as [lrange [dict keys $instance_power] 0 2])"
}
puts [format "supply: %.1f mW drawn in all" [expr {1000 * $total}]]

# Instances that draw power must reach both nets
set unconnected {}
foreach inst [$block getInsts] {
  if {$inst_watts([$inst getName]) <= 0} {
    continue
  }
  foreach net_name $nets {
    set joined 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getName] eq $net_name} {
        set joined 1
      }
    }
    if {!$joined} {
      lappend unconnected "[$inst getName] ($net_name)"
    }
  }
}

# Feed points: the top's taps, or the partition's TopMetal1 straps
# A strap is fed at points every 10 um along it, which stands for the
# TopVia2 arrays of the top's straps above.
set source_pitch 10.0
foreach net_name $nets {
  set volts [expr {$net_name eq "VDD" ? $supply_volts : 0.0}]
  set source_file $out_dir/$net_name.vsrc
  set output [open $source_file w]
  set sources 0
  foreach bterm [[$block findNet $net_name] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set x0 [expr {[$box xMin] / double($dbu)}]
        set y0 [expr {[$box yMin] / double($dbu)}]
        set x1 [expr {[$box xMax] / double($dbu)}]
        set y1 [expr {[$box yMax] / double($dbu)}]
        if {$level eq "prx_top"} {
          puts $output [format "%.3f,%.3f,%.3f,%.2f" [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] \
            [expr {min($x1 - $x0, $y1 - $y0)}] $volts]
          incr sources
        } elseif {[[$box getTechLayer] getName] eq "TopMetal1" && $y1 - $y0 > $x1 - $x0} {
          for {set y [expr {$y0 + $source_pitch / 2}]} {$y < $y1} {set y [expr {$y + $source_pitch}]} {
            puts $output [format "%.3f,%.3f,%.3f,%.2f" [expr {($x0 + $x1) / 2}] $y [expr {$x1 - $x0}] $volts]
            incr sources
          }
        }
      }
    }
  }
  close $output
  if {!$sources} {
    error "supply: $net_name has no feed point"
  }
  puts "supply: $net_name fed at $sources points"
}

# Solve each net
foreach net_name $nets {
  analyze_power_grid -net $net_name -vsrc $out_dir/$net_name.vsrc -enable_em \
    -em_outfile $out_dir/$net_name.current.csv -voltage_file $out_dir/$net_name.voltage.csv \
    -error_file $out_dir/$net_name.errors.txt
}

# Write every supply shape for the current density check
# A wire gives its layer and box, a via its cut layer, box, number of cuts
# and the routing layers it joins. Macro pins count as wires, since the
# solver routes current through them.
proc write_box {output net layer rect} {
  puts $output [format "wire\t%s\t%s\t%d\t%d\t%d\t%d" $net $layer [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
}
set output [open $out_dir/shapes.tsv w]
puts $output "# dbu $dbu"
foreach net_name $nets {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        write_box $output $net_name [[$box getTechLayer] getName] $box
        continue
      }
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      set cut_layer ""
      set cuts 0
      foreach via_box [$box getViaBoxes] {
        if {[[$via_box getTechLayer] getType] eq "CUT"} {
          set cut_layer [[$via_box getTechLayer] getName]
          incr cuts
        }
      }
      puts $output [format "via\t%s\t%s\t%d\t%d\t%d\t%d\t%d\t%s\t%s" $net_name $cut_layer \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax] $cuts \
        [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        write_box $output $net_name [[$box getTechLayer] getName] $box
      }
    }
  }
  foreach iterm [$net getITerms] {
    if {![[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    foreach shape [$iterm getGeometries] {
      lassign $shape layer rect
      write_box $output $net_name [$layer getName] $rect
    }
  }
}
close $output

# Summary for the drop and density checks
set output [open $out_dir/summary.txt w]
puts $output "level $level"
puts $output "database $database"
puts $output "power_basis $power_basis"
puts $output "power_scale $scale"
puts $output "power_w $total"
puts $output "supply_v $supply_volts"
puts $output "tech_lef $kit_tech_lef"
puts $output "partitions $part_copies"
puts $output "unconnected [llength $unconnected] [lrange $unconnected 0 4]"
close $output
puts "supply: wrote $out_dir"
