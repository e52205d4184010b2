# ECO edits on a routed database

# Note each cell's master and place, and each net's pins, so that the cells
# and nets that a repair changes can be found after it
proc eco_net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
proc eco_note {} {
  set block [ord::get_db_block]
  set ::eco_masters [dict create]
  foreach inst [$block getInsts] {
    dict set ::eco_masters [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  set ::eco_nets [dict create]
  foreach net [$block getNets] {
    dict set ::eco_nets [$net getName] [eco_net_pins $net]
  }
}

# Place, route and check what the repair changed, and write the database.
# The incremental global route must have been started before the repair.
proc eco_patch {folder} {
  global route_threads fill_cells antenna_diode
  set block [ord::get_db_block]

  # legalize the new and resized cells alone: every other cell is locked for
  # the placement and given back its status after it
  set changed 0
  set held {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $::eco_masters $name] || [lindex [dict get $::eco_masters $name] 0] ne [[$inst getMaster] getName]} {
      incr changed
    } else {
      lappend held [list $inst [$inst getPlacementStatus]]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach entry $held {
    lassign $entry inst status
    $inst setPlacementStatus $status
  }
  check_placement -verbose
  puts "eco: $changed cells added or resized"

  # destroy the wires of every net whose pins changed or moved, so that the
  # router takes them anew
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $::eco_masters $name] && [dict get $::eco_masters $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {![dict exists $::eco_nets $name] || [dict get $::eco_nets $name] ne [eco_net_pins $net]} {
      dict set touched $name $net
    }
  }
  set rewired 0
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr rewired
    }
  }
  puts "eco: [dict size $touched] nets touched, $rewired wires destroyed"
  global_route -end_incremental

  # route the touched nets in detail
  set_thread_count $route_threads
  detailed_route -output_drc $folder/reports/10_eco_drc.rpt -verbose 1
  set ::eco_violations [drt::detailed_route_num_drvs]
  puts "eco: $::eco_violations violations left by the router"

  # A rerouted net can break an antenna rule that its old wire kept, since
  # the incremental route does not look at the ratios. Give it a diode and
  # route again, once.
  set new_antennas [check_antennas]
  if {$new_antennas} {
    puts "eco: $new_antennas antenna violations on the new routes, repairing them with diodes"
    repair_antennas $antenna_diode
    detailed_route -output_drc $folder/reports/10_eco_drc.rpt -verbose 1
    set ::eco_violations [drt::detailed_route_num_drvs]
    puts "eco: $::eco_violations violations left by the router after the antenna repair"
  }

  # fill the rows again and join the supply pins
  filler_placement $fill_cells
  global_connect
  check_placement -verbose
  write_db $folder/10_eco.odb

  # check antennas and the router's rules on the patched layout
  set ::eco_antennas [check_antennas -report_file $folder/reports/10_eco_antennas.rpt]
  set check_file $folder/reports/10_eco_check.rpt
  file delete $check_file
  drt::check_drc -output_file $check_file
  set input [open $check_file]
  set ::eco_markers [regexp -all -line {^\s*violation type:} [read $input]]
  close $input
  puts "eco: $::eco_antennas antenna violations, $::eco_markers markers from the rule check"
}

# Set the cut layers to the technology LEF's resistance, which sign-off's
# extraction takes, in place of the platform's
proc eco_cut_resistance {lef} {
  set tech [ord::get_db_tech]
  set input [open $lef]
  set name ""
  foreach line [split [read $input] \n] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
      continue
    }
    if {$name ne "" && [regexp "^\\s*END\\s+$name\\s*\$" $line]} {
      set name ""
    } elseif {$name ne "" && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
      set layer [$tech findLayer $name]
      if {$layer ne "NULL" && [$layer getType] eq "CUT"} {
        $layer setResistance $ohms
        puts "eco: $name at $ohms ohm a cut"
      }
    }
  }
  close $input
}
