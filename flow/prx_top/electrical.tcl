# Slew, load and fanout repair of the top, the test nets included

# The repairs run in the functional mode, where case analysis holds
# test_mode and scan_en at 0, and the estimates give a constant net no wire.
# The test enable of the clock gates, a 1.5 mm net behind a 1x buffer on the
# first routed top, then reached the gates with a slew of 6.4 ns. Each repair
# lifts the case analysis for its own run, so that the test nets are
# estimated and repaired like the others, and sets it again after.
# The repairs on the placement keep part of each limit in hand for the
# routes, which run longer than the estimate. No repair of slew and load runs
# on the global routes: there it buffered 37,000 of 48,000 nets and the rows
# overflowed.
proc repair_electrical {estimate slew_margin cap_margin} {
  if {$::env(PRX_MODE) ne "func"} {
    error "repair_electrical: the repairs run in the functional mode, not $::env(PRX_MODE)"
  }
  set ports [get_ports {test_mode scan_en}]
  unset_case_analysis $ports
  estimate_parasitics $estimate
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
  set_case_analysis 0 $ports
  estimate_parasitics $estimate
}

# Cells that a repair puts into a fence join the fence's group before
# legalization. The fences are exclusive, so legalization moves a cell that
# is no member out of them: a hold buffer on an afe_ input, put beside the
# port buffer in the south rows, went to the strip 1,450 um north, and the
# path missed by 3.1 ns.
proc adopt_fenced_cells {} {
  set block [ord::get_db_block]
  set fences {}
  foreach region [$block getRegions] {
    foreach group [$block getGroups] {
      if {[$group getRegion] eq $region} {
        foreach box [$region getBoundaries] {
          lappend fences [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $group]
        }
      }
    }
  }
  set count 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || [$inst isFixed]} {
      continue
    }
    lassign [$inst getLocation] x y
    foreach fence $fences {
      lassign $fence x0 y0 x1 y1 group
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        $group addInst $inst
        incr count
        break
      }
    }
  }
  puts "fences: $count cells joined the fences that they stand in"
}
