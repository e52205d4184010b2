# Top-level floorplan check

# The placed top is read from its DEF in OpenROAD, and the routed top for its
# utilization. Targets that the specification sets are written here; keep-outs
# and layers come from the flow's settings, which the layout must follow.
source flow/prx_top/settings.tcl
set def_file [setting_from_env PRX_CHECK_DEF $build_dir/6_dplace.def]
set routed_file [setting_from_env PRX_CHECK_ROUTED_DEF $build_dir/11_final.def]
set failures 0
set pending_misses 0

# Rows of signoff/pending that name an item of this check as
# floorplan:prx_top:ITEM keep a miss of that item open without failing the
# check. The miss is still printed, as "pending:".
set pending_items {}
set pending_file [setting_from_env PRX_PENDING signoff/pending]
if {![file exists $pending_file]} {
  puts "fail: no $pending_file"
  exit 1
}
set input [open $pending_file]
foreach line [split [read $input] \n] {
  if {[regexp {^floorplan:prx_top:(\S+)} $line -> item]} {
    lappend pending_items $item
  }
}
close $input
proc judge_item {item ok text} {
  if {$ok} {
    pass $text
  } elseif {$item in $::pending_items} {
    puts "pending: $text (listed as floorplan:prx_top:$item)"
    incr ::pending_misses
  } else {
    fail $text
  }
}
proc pass {text} {
  puts "pass: $text"
}
proc fail {text} {
  puts "fail: $text"
  incr ::failures
}
proc judge {ok text} {
  if {$ok} {
    pass $text
  } else {
    fail $text
  }
}
proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# targets of the specification
set utilization_min 58.5
set utilization_max 61.5
set channel_max 40.0
set row_height 3.78
set band_min 30.0
set band_rows_max 20.0
set tap_fractions_target {0.2 0.5 0.8}
set tap_distance_max 25.0
set top_signal_layer TopMetal1
set supply_only_layer TopMetal2

puts "check: reading $def_file"
set routed_db [odb::dbDatabase_create]
foreach lef [list $tech_lef $cell_lef {*}$macro_lefs] {
  read_lef $lef
  odb::read_lef $routed_db $lef
}
read_def $def_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# apply a deliberate fault to each layout read, to see the check fail
proc apply_edit {block stage} {
  if {[info exists ::env(PRX_CHECK_EDIT)]} {
    puts "check: applying $::env(PRX_CHECK_EDIT) to the $stage top"
    source $::env(PRX_CHECK_EDIT)
  }
}
apply_edit $block placed

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set parts {}
set results {}
set cells {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $part_master} {
    lappend parts [list [$inst getBBox] $inst]
  } elseif {$master eq $result_master} {
    lappend results [list [$inst getBBox] $inst]
  } elseif {![[$inst getMaster] isBlock]} {
    lappend cells $inst
  }
}
proc west_to_east {pairs} {
  set sorted {}
  foreach pair [lsort -command {apply {{a b} {expr {[[lindex $a 0] xMin] - [[lindex $b 0] xMin]}}}} $pairs] {
    lappend sorted [lindex $pair 1]
  }
  return $sorted
}
set parts [west_to_east $parts]
set results [west_to_east $results]
judge [expr {[llength $parts] == 4}] "[llength $parts] partitions of $part_master"
judge [expr {[llength $results] == 4}] "[llength $results] result-buffer macros of $result_master"
if {[llength $parts] != 4 || [llength $results] != 4} {
  puts "FLOORPLAN FAIL"
  exit 1
}

# check the utilization of the top's free area, with its SRAMs as used area
# and fill cells aside. The specification judges the routed top, and the placed
# figure is only reported, since the clock tree and the repairs still add cells
# after it.
proc free_area_utilization {block} {
  set scale [expr {double([$block getDbUnitsPerMicron]) ** 2}]
  set core [$block getCoreArea]
  set free [expr {[$core dx] * [$core dy] / $scale}]
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / $scale}]
    if {[$master getName] eq $::part_master} {
      set free [expr {$free - $area}]
    } elseif {[$master getType] ni {CORE_SPACER CORE_WELLTAP}} {
      set used [expr {$used + $area}]
    }
  }
  return [list [expr {100.0 * $used / $free}] $used $free]
}
puts [format "note: placed free-area utilization %.1f%% (%.0f um2 in %.0f um2)" {*}[free_area_utilization $block]]
if {![file isfile $routed_file]} {
  fail "routed free-area utilization: no routed top $routed_file"
} else {
  puts "check: reading $routed_file"
  set routed_block [[odb::read_def [$routed_db getTech] $routed_file] getBlock]
  apply_edit $routed_block routed
  lassign [free_area_utilization $routed_block] utilization used free
  judge_item utilization [expr {$utilization >= $utilization_min && $utilization <= $utilization_max}] \
    [format "routed free-area utilization %.2f%% (%.0f um2 in %.0f um2), band %.1f%% to %.1f%%" $utilization $used $free $utilization_min $utilization_max]
}

# check the partition row: names west to east, just inside the south band, plain channels
set index 0
foreach inst $parts {
  judge [expr {[$inst getName] eq "u_part$index"}] "partition $index from the west is [$inst getName]"
  judge [expr {[$inst getOrient] eq "R0"}] "[$inst getName] orientation [$inst getOrient]"
  set south [um [expr {[[$inst getBBox] yMin] - [$die yMin]}]]
  judge [expr {$south >= $band_min && $south <= $band_min + $band_rows_max}] \
    [format "%s stands %.2f um from the south edge (%.0f to %.0f)" [$inst getName] $south $band_min [expr {$band_min + $band_rows_max}]]
  incr index
}
set channels {}
for {set i 0} {$i < 3} {incr i} {
  set west [[lindex $parts $i] getBBox]
  set east [[lindex $parts [expr {$i + 1}]] getBBox]
  set width [um [expr {[$east xMin] - [$west xMax]}]]
  judge [expr {$width > 0 && $width <= $channel_max}] [format "channel %d is %.2f um wide (at most %.1f)" $i $width $channel_max]
  lappend channels [list [$west xMax] [$east xMin] [$west yMin] [$west yMax]]
}

# check the result buffer: in a row along the core's north edge, or in a
# stack of two at each end of the strip with the upper macro within a row of
# the north edge, and every signal pin facing the strip or the gap
set centre [expr {[$die dx] / 2}]
set index 0
foreach inst $results {
  set box [$inst getBBox]
  set upper [expr {[$core yMax] - [$box yMax] < round($row_height * $dbu)}]
  if {$result_arrangement eq "row"} {
    judge $upper [format "%s within a row of the core's north edge (%.2f um)" [$inst getName] [um [$box yMax]]]
  }
  set orient [$inst getOrient]
  judge [expr {$upper ? $orient eq "R0" : $orient eq $lower_orientation}] \
    [format "%s %s, orientation %s" [$inst getName] [expr {$result_arrangement eq "row" ? "stands in the row" : ($upper ? "tops the stack" : "is the lower macro of the stack")}] $orient]
  set facing 1
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$iterm getBBox]
    if {$orient eq "R0" ? [$pin yMin] - [$box yMin] > 1000 : [$box yMax] - [$pin yMax] > 1000} {
      set facing 0
    }
  }
  judge $facing "[$inst getName] has every signal pin on its edge facing the [expr {$result_arrangement eq "row" || ($orient eq "R0" && !$upper) ? "strip" : "gap"}]"
  set side [expr {$index < 2 ? [$box xMax] <= $centre : [$box xMin] >= $centre}]
  judge $side "[$inst getName] stands [expr {$index < 2 ? "west" : "east"}] of the centre"
  incr index
}
foreach {lower upper} [expr {$result_arrangement eq "row" ? {} : [list [lindex $results 0] [lindex $results 1] [lindex $results 2] [lindex $results 3]]}] {
  set low_box [$lower getBBox]
  set high_box [$upper getBBox]
  if {[$low_box yMax] > [$high_box yMax]} {
    lassign [list $high_box $low_box] low_box high_box
  }
  judge [expr {[$low_box xMin] == [$high_box xMin] && [$low_box yMax] < [$high_box yMin]}] \
    [format "%s and %s stand one above the other, %.2f um apart" [$lower getName] [$upper getName] [um [expr {[$high_box yMin] - [$low_box yMax]}]]]
}
set gap_low [[[lindex $results 1] getBBox] xMax]
set gap_high [[[lindex $results 2] getBBox] xMin]

# check the keep-outs: no cell in a channel or within the halo of a macro
set keep_outs {}
foreach inst [concat $parts $results] {
  set box [$inst getBBox]
  lappend keep_outs [list [$inst getName] \
    [expr {[$box xMin] - round($halo_x * $dbu)}] [expr {[$box yMin] - round($halo_y * $dbu)}] \
    [expr {[$box xMax] + round($halo_x * $dbu)}] [expr {[$box yMax] + round($halo_y * $dbu)}]]
}
foreach channel $channels {
  lassign $channel x0 x1 y0 y1
  lappend keep_outs [list channel $x0 $y0 $x1 $y1]
}
set intruders 0
set first_intruder ""
foreach inst $cells {
  set box [$inst getBBox]
  foreach keep_out $keep_outs {
    lassign $keep_out name x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      incr intruders
      if {$first_intruder eq ""} {
        set first_intruder "[$inst getName] near $name"
      }
      break
    }
  }
}
judge [expr {$intruders == 0}] "no cell in a channel or a macro keep-out ($intruders found[expr {$intruders ? ", first $first_intruder" : ""}])"
set channel_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach channel $channels {
    lassign $channel x0 x1 y0 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      incr channel_rows
    }
  }
}
judge [expr {$channel_rows == 0}] "no placement row in a channel ($channel_rows found)"

# check the pin sides
proc pin_box {bterm} {
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend boxes $box
    }
  }
  return $boxes
}
set lanes [expr {[llength [lsearch -all -glob [lmap t [$block getBTerms] {$t getName}] afe_valid*]] / 4}]
set misplaced {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set boxes [pin_box $bterm]
  if {[llength $boxes] != 1} {
    lappend misplaced "$name has [llength $boxes] shapes"
    continue
  }
  set box [lindex $boxes 0]
  set layer [[$box getTechLayer] getName]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set south [expr {[$box yMin] == [$die yMin]}]
  set north [expr {[$box yMax] == [$die yMax]}]
  set east [expr {[$box xMax] == [$die xMax]}]
  if {$layer eq $supply_only_layer} {
    lappend misplaced "$name is on $layer"
  } elseif {[regexp {^afe_(valid|electrode|sample)\[(\d+)\]$} $name -> field bit]} {
    set width [dict get {valid 1 electrode 6 sample 12} $field]
    set part [lindex $parts [expr {$bit / $width / $lanes}]]
    set span [$part getBBox]
    if {!$south || $x < [$span xMin] || $x > [$span xMax]} {
      lappend misplaced "$name is not on the south edge under [$part getName]"
    }
  } elseif {[string match ftb_in* $name]} {
    set inside 0
    foreach channel $channels {
      lassign $channel x0 x1
      if {$x > $x0 && $x < $x1} {
        set inside 1
      }
    }
    if {!$south || !$inside} {
      lappend misplaced "$name is not on the south edge in a channel"
    }
  } elseif {[string match ftb_out* $name]} {
    if {!$north || $x < $gap_low || $x > $gap_high} {
      lappend misplaced "$name is not on the north edge in the central gap"
    }
  } elseif {$name eq "clk_smp"} {
    if {!$north || abs($x - $centre) > 50 * $dbu} {
      lappend misplaced "$name is not at the centre of the north edge"
    }
  } elseif {!$east} {
    lappend misplaced "$name is not on the east edge"
  }
}
judge [expr {[llength $misplaced] == 0}] "pin sides ([llength $misplaced] misplaced[expr {[llength $misplaced] ? ", first: [lindex $misplaced 0]" : ""}])"

# check the routing layers: signals up to TopMetal1, TopMetal2 for supplies only
set signal_top [lindex [split $signal_layers -] 1]
judge [expr {$signal_top eq $top_signal_layer}] "signal routing stops at $signal_top"
set foreign 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $supply_only_layer} {
        incr foreign
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      if {![$shape isVia] && [[$shape getTechLayer] getName] eq $supply_only_layer} {
        incr foreign
      }
    }
  }
}
judge [expr {$foreign == 0}] "no signal shape on $supply_only_layer ($foreign found)"

# check TopMetal2 spacing: 5 um where a line is wider than 5 um and the two run
# side by side for over 50 um (the kit's TM2.bR)
set wide_width 5.0
set wide_space 5.0
set wide_run 50.0
set lines {}
foreach supply [list $power_net $ground_net] {
  foreach swire [[$block findNet $supply] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $supply_only_layer} {
        lappend lines [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
set close_pairs 0
set first_pair ""
for {set i 0} {$i < [llength $lines]} {incr i} {
  lassign [lindex $lines $i] ax0 ay0 ax1 ay1
  for {set j [expr {$i + 1}]} {$j < [llength $lines]} {incr j} {
    lassign [lindex $lines $j] bx0 by0 bx1 by1
    set wide [expr {min($ax1 - $ax0, $ay1 - $ay0) > $wide_width * $dbu || min($bx1 - $bx0, $by1 - $by0) > $wide_width * $dbu}]
    set gap_y [expr {max($by0 - $ay1, $ay0 - $by1)}]
    set gap_x [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
    set run_x [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
    set run_y [expr {min($ay1, $by1) - max($ay0, $by0)}]
    set close 0
    if {$gap_y > 0 && $gap_y < $wide_space * $dbu && $run_x > $wide_run * $dbu} {
      set close 1
    } elseif {$gap_x > 0 && $gap_x < $wide_space * $dbu && $run_y > $wide_run * $dbu} {
      set close 1
    }
    if {$wide && $close} {
      incr close_pairs
      if {$first_pair eq ""} {
        set first_pair [format "%.2f %.2f and %.2f %.2f um" [um $ax0] [um $ay0] [um $bx0] [um $by0]]
      }
    }
  }
}
judge [expr {$close_pairs == 0}] "TopMetal2 lines over $wide_width um keep $wide_space um apart along runs over $wide_run um ([llength $lines] lines, $close_pairs too close[expr {$close_pairs ? ", first at $first_pair" : ""}])"

# check the supply taps: six a net, on TopMetal2, at 20, 50 and 80% of the north and south edges
foreach net_name [list $power_net $ground_net] {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    fail "no net $net_name"
    continue
  }
  set taps {}
  foreach bterm [$net getBTerms] {
    foreach box [pin_box $bterm] {
      lappend taps $box
    }
  }
  judge [expr {[llength $taps] == 6}] "$net_name has [llength $taps] taps"
  set found [dict create]
  foreach box $taps {
    set layer [[$box getTechLayer] getName]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    if {[$box yMin] == [$die yMin]} {
      set edge south
    } elseif {[$box yMax] == [$die yMax]} {
      set edge north
    } else {
      fail [format "%s tap at %.2f um touches neither the north nor the south edge" $net_name $x]
      continue
    }
    set nearest ""
    foreach fraction $tap_fractions_target {
      if {abs($x - $fraction * $die_width) <= $tap_distance_max} {
        set nearest $fraction
      }
    }
    judge [expr {$layer eq $supply_only_layer}] [format "%s tap at %.2f um on the %s edge is on %s" $net_name $x $edge $layer]
    if {$nearest eq ""} {
      fail [format "%s tap at %.2f um on the %s edge is more than %.0f um from 20, 50 or 80%%" $net_name $x $edge $tap_distance_max]
      continue
    }
    dict incr found $edge/$nearest
    # the tap must lie on a TopMetal2 wire of its own net and on none of the other's
    set own 0
    set other 0
    foreach supply [list $power_net $ground_net] {
      foreach swire [[$block findNet $supply] getSWires] {
        foreach wire [$swire getWires] {
          if {![$wire isVia] && [$wire getTechLayer] eq [$box getTechLayer]
              && [$wire xMax] > [$box xMin] && [$wire xMin] < [$box xMax]
              && [$wire yMax] > [$box yMin] && [$wire yMin] < [$box yMax]} {
            if {$supply eq $net_name} {
              set own 1
            } else {
              set other 1
            }
          }
        }
      }
    }
    judge [expr {$own && !$other}] [format "%s tap at %.2f um on the %s edge is on its own net's wire only" $net_name $x $edge]
  }
  foreach edge {south north} {
    foreach fraction $tap_fractions_target {
      judge [expr {[dict exists $found $edge/$fraction] && [dict get $found $edge/$fraction] == 1}] \
        [format "%s has one tap at %.0f%% of the %s edge" $net_name [expr {100 * $fraction}] $edge]
    }
  }
}
set other_terms 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND} && [[$bterm getNet] getName] ni [list $power_net $ground_net]} {
    incr other_terms
  }
}
judge [expr {$other_terms == 0}] "no supply pins besides the taps ($other_terms found)"

if {$failures} {
  puts "FLOORPLAN FAIL ($failures failed)"
  exit 1
}
puts "FLOORPLAN PASS[expr {$pending_misses ? " ($pending_misses pending)" : ""}]"
