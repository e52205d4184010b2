# Partition floorplan check

set level $::env(PRX_LEVEL)
set build $::env(PRX_BUILD)
set settings flow/$level/settings.tcl
if {[info exists ::env(PRX_SETTINGS)]} {
  set settings $::env(PRX_SETTINGS)
}
set def $build/6_dplace.def
if {[info exists ::env(PRX_DEF)]} {
  set def $::env(PRX_DEF)
}
set routed_def $build/11_final.def
if {[info exists ::env(PRX_ROUTED_DEF)]} {
  set routed_def $::env(PRX_ROUTED_DEF)
}
puts "check_floorplan: $def against $settings"
source $settings
source scripts/pending_rows.tcl

# Targets of the specification
set target_utilization 0.62
set utilization_min 60.5
set utilization_max 63.5
set target_channel_max 40.0
set target_signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set target_supply_layer TopMetal1

set failures 0
proc fail {text} {
  global failures
  puts "fail: $text"
  incr failures
}
proc pass {text} {
  puts "pass: $text"
}

# Load the placed partition, and the routed one into a database of its own
source flow/kit.tcl
set routed_db [odb::dbDatabase_create]
foreach lef [list $kit_tech_lef $kit_cell_lef {*}[lmap master $macro_masters {kit_macro_view $master lef}]] {
  read_lef $lef
  odb::read_lef $routed_db $lef
}
read_def $def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  global dbu
  expr {double($value) / $dbu}
}
set routed_block NULL
if {[file isfile $routed_def]} {
  puts "check_floorplan: reading $routed_def"
  set routed_block [[odb::read_def [$routed_db getTech] $routed_def] getBlock]
}

# Apply a deliberate fault to each layout, to see the check fail
proc apply_edit {block stage} {
  if {[info exists ::env(PRX_CHECK_EDIT)] && $block ne "NULL"} {
    puts "check_floorplan: applying $::env(PRX_CHECK_EDIT) to the $stage partition"
    source $::env(PRX_CHECK_EDIT)
  }
}
apply_edit $block placed
apply_edit $routed_block routed

# Settings against the targets
if {abs($utilization - $target_utilization) > 1e-9} {
  fail "utilization setting $utilization is not the target $target_utilization"
} else {
  pass "utilization setting $utilization"
}
if {![regexp {^(\w+)-(\w+)$} $signal_layers -> low high]} {
  fail "signal layers '$signal_layers' are not a range"
} else {
  set layers {}
  set inside 0
  foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] ne "ROUTING"} {
      continue
    }
    if {[$layer getName] eq $low} {
      set inside 1
    }
    if {$inside} {
      lappend layers [$layer getName]
    }
    if {[$layer getName] eq $high} {
      set inside 0
    }
  }
  if {$layers ne $target_signal_layers} {
    fail "signal layers $signal_layers give {$layers}, not {$target_signal_layers}"
  } else {
    pass "signal layers $signal_layers"
  }
}
foreach layer [concat $pin_hor_layers $pin_ver_layers] {
  if {$layer ni {Metal2 Metal3 Metal4 Metal5}} {
    fail "pin layer $layer is outside Metal2 to Metal5"
  }
}
if {$channel_max > $target_channel_max} {
  fail "channel setting $channel_max um is wider than $target_channel_max um"
}

# Utilization of the core by cells and macros, fill cells aside. The
# specification judges the routed partition, and the placed figure is only
# reported, since the clock tree and the repairs still add cells after it.
proc core_utilization {block} {
  set scale [expr {double([$block getDbUnitsPerMicron]) ** 2}]
  set used 0.0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ni {CORE_SPACER CORE_WELLTAP}} {
      set used [expr {$used + [$master getWidth] * [$master getHeight] / $scale}]
      incr cells
    }
  }
  set core [$block getCoreArea]
  return [list [expr {100.0 * $used * $scale / [$core dx] / [$core dy]}] $cells]
}
lassign [core_utilization $block] placed_utilization cells
puts [format "note: placed utilization %.1f%% of %d cells and macros" $placed_utilization $cells]
if {$routed_block eq "NULL"} {
  fail "routed utilization: no routed partition $routed_def"
} else {
  lassign [core_utilization $routed_block] routed_utilization cells
  set text [format "routed utilization %.2f%% of %d cells and macros, band %.1f%% to %.1f%%" \
    $routed_utilization $cells $utilization_min $utilization_max]
  if {$routed_utilization < $utilization_min || $routed_utilization > $utilization_max} {
    if {[pending_row prx_part-utilization]} {
      puts "pending: $text (listed as prx_part-utilization)"
    } else {
      fail $text
    }
  } elseif {[pending_row prx_part-utilization]} {
    fail "$text, but signoff/pending still lists prx_part-utilization"
  } else {
    pass $text
  }
}

# Macros: count, orientation, pairs facing a channel
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $macro_master} {
    lappend macros $inst
  }
}
if {[llength $macros] != $macro_count} {
  fail "found [llength $macros] macros of $macro_master, expected $macro_count"
}
set macros [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $macros]
foreach inst $macros {
  if {[$inst getOrient] ni {R90 R270}} {
    fail "[$inst getName] stands in [$inst getOrient], not as a column in R90 or R270"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED}} {
    fail "[$inst getName] is not fixed"
  }
}
for {set index 0} {$index + 1 < [llength $macros]} {incr index 2} {
  set west [lindex $macros $index]
  set east [lindex $macros [expr {$index + 1}]]
  set channel [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
  if {[$west getOrient] ne "R90" || [$east getOrient] ne "R270"} {
    fail "[$west getName] and [$east getName] do not turn their pin edges to the channel between them"
  } elseif {$channel > $target_channel_max || $channel < $channel_min} {
    fail [format "channel of %.2f um between %s and %s is outside %.1f to %.1f um" $channel \
      [$west getName] [$east getName] $channel_min $target_channel_max]
  } else {
    pass [format "%s and %s face a channel of %.2f um" [$west getName] [$east getName] $channel]
  }
}

# Keep-outs: a hard blockage over each macro and its halo, and no cell in it
set blockages [$block getBlockages]
foreach inst $macros {
  set box [$inst getBBox]
  set low_x [expr {[$box xMin] - round($macro_halo_x * $dbu)}]
  set low_y [expr {[$box yMin] - round($macro_halo_y * $dbu)}]
  set high_x [expr {[$box xMax] + round($macro_halo_x * $dbu)}]
  set high_y [expr {[$box yMax] + round($macro_halo_y * $dbu)}]
  set covered 0
  foreach blockage $blockages {
    set area [$blockage getBBox]
    if {![$blockage isSoft] && [$area xMin] <= $low_x && [$area yMin] <= $low_y && [$area xMax] >= $high_x && [$area yMax] >= $high_y} {
      set covered 1
    }
  }
  if {!$covered} {
    fail "[$inst getName] has no hard blockage over its halo of $macro_halo_x by $macro_halo_y um"
  }
  set intruders 0
  foreach other [$block getInsts] {
    if {[[$other getMaster] isBlock]} {
      continue
    }
    set cell [$other getBBox]
    if {[$cell xMax] > $low_x && [$cell xMin] < $high_x && [$cell yMax] > $low_y && [$cell yMin] < $high_y} {
      incr intruders
    }
  }
  if {$intruders} {
    fail "$intruders cells stand in the halo of [$inst getName]"
  } elseif {$covered} {
    pass "[$inst getName] keeps its halo clear"
  }
}

# Pins: AFE lanes on the south edge in lane order, all else on the north edge
set die [$block getDieArea]
set lane_spans {}
set wrong_side 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set bpins [$bterm getBPins]
  if {![llength $bpins]} {
    fail "port $name has no pin"
    continue
  }
  set box [[lindex $bpins 0] getBBox]
  set layer [[[lindex [[lindex $bpins 0] getBoxes] 0] getTechLayer] getName]
  if {$layer ni {Metal2 Metal3 Metal4 Metal5}} {
    fail "port $name is on $layer"
  }
  if {[$box yMin] == [$die yMin]} {
    set side south
  } elseif {[$box yMax] == [$die yMax]} {
    set side north
  } else {
    set side other
  }
  set wanted north
  if {[regexp {^afe_(valid|electrode|sample)\[(\d+)\]$} $name -> kind bit]} {
    set wanted south
    set lane [expr {$bit / [dict get {valid 1 electrode 6 sample 12} $kind]}]
    dict lappend lane_spans $lane [um [$box xMin]]
  }
  if {$side ne $wanted} {
    incr wrong_side
    if {$wrong_side <= 5} {
      fail "port $name is on the $side side, not the $wanted"
    }
  }
}
if {$wrong_side} {
  fail "$wrong_side ports in all stand on the wrong side"
} else {
  pass "AFE ports on the south edge, all others on the north edge"
}
set previous_east -1e9
foreach lane [lsort -integer [dict keys $lane_spans]] {
  set xs [dict get $lane_spans $lane]
  set west [tcl::mathfunc::min {*}$xs]
  set east [tcl::mathfunc::max {*}$xs]
  if {$west < $previous_east} {
    fail "lane $lane pins are not east of the lane before"
  } else {
    pass [format "lane %d pins from %.1f to %.1f um" $lane $west $east]
  }
  set previous_east $east
}

# Supply: TopMetal1 straps are the supply pins, and Metal5 has no straps
foreach net {VDD VSS} {
  set found [$block findNet $net]
  if {$found eq "NULL"} {
    fail "no supply net $net"
    continue
  }
  set pin_layers {}
  foreach bterm [$found getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend pin_layers [[$box getTechLayer] getName]
      }
    }
  }
  if {[lsort -unique $pin_layers] ne [list $target_supply_layer]} {
    fail "$net pins are on {[lsort -unique $pin_layers]}, not $target_supply_layer"
  }
  set straps 0
  foreach swire [$found getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        continue
      }
      if {[[$wire getTechLayer] getName] eq "Metal5" && max([$wire getDX], [$wire getDY]) > 10 * $dbu} {
        incr straps
      }
    }
  }
  if {$straps} {
    fail "$net has $straps straps on Metal5"
  } else {
    pass "$net pins on $target_supply_layer and no Metal5 straps"
  }
}

if {$failures} {
  puts "FLOORPLAN FAIL: $failures findings"
  exit 1
}
puts "FLOORPLAN PASS"
