# Global placement

set previous 4_scan
source flow/load.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Put every register that captures a macro output pin beside the pin, on the
# channel side and in the pin's row, and hold it there through global
# placement, so that nothing comes between pin and register
set held {}
if {[info exists capture_pins]} {
  set core_bottom [[$block getCoreArea] yMin]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set halo [expr {round($macro_halo_x * $dbu)}]
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
      continue
    }
    set box [$macro getBBox]
    foreach iterm [$macro getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![string match $capture_pins [[$iterm getMTerm] getName]]} {
        continue
      }
      set loads [lsearch -all -inline -not [$net getITerms] $iterm]
      if {[llength $loads] != 1 || [[[lindex $loads 0] getMTerm] getName] ne "D"} {
        error "gplace: [$iterm getName] drives more than one register input"
      }
      set register [[lindex $loads 0] getInst]
      lassign [$iterm getAvgXY] found pin_x pin_y
      if {$pin_x - [$box xMin] > [$box xMax] - $pin_x} {
        set x [expr {[$box xMax] + $halo}]
      } else {
        set x [expr {[$box xMin] - $halo - [[$register getMaster] getWidth]}]
      }
      set y [expr {$core_bottom + (($pin_y - $core_bottom) / $row_height) * $row_height}]
      $register setLocation $x $y
      $register setPlacementStatus FIRM
      lappend held $register
    }
  }
  puts "gplace: [llength $held] capture registers placed beside their macro pins"
}

# Port buffers, then timing-driven placement
buffer_ports -inputs -outputs
global_placement -timing_driven -density $place_density
foreach register $held {
  $register setPlacementStatus PLACED
}

# Repair slew, load and fanout, then setup on the placement's wires. The
# setup repairs of the partition's stages may swap pins and rebuild small
# cones of logic: kept in their form, the accumulator's merge adders ran
# over 1.4 mm for 0.38 mm of distance and missed setup by 0.39 ns before
# the ECO, which sizing could not mend (release 2.3's trial)
estimate_parasitics -placement
repair_design
repair_timing -setup

set stage 5_gplace
source flow/report.tcl
write_db $build/5_gplace.odb
