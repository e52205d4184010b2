# Utilization and channels of one level

set level $::env(PRX_UTIL_LEVEL)
set database $::env(PRX_UTIL_DB)
set final $::env(PRX_UTIL_FINAL)
if {![file isfile $database]} {
  error "utilization: $database is missing"
}
puts "utilization: $level from $database"
source scripts/pending_rows.tcl
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0
proc judge {ok text} {
  if {$ok} {
    puts "pass: $text"
  } else {
    puts "fail: $text"
    incr ::failures
  }
}
proc area {box} {
  return [expr {[$box dx] / double($::dbu) * [$box dy] / double($::dbu)}]
}

# Apply a deliberate fault, to see the check fail
if {[info exists ::env(PRX_UTIL_EDIT)] && $::env(PRX_UTIL_EDIT) ne ""} {
  puts "utilization: applying $::env(PRX_UTIL_EDIT)"
  source $::env(PRX_UTIL_EDIT)
}

# The specification's targets, on the final database, with the bands of the
# floorplan checks ("Areas and utilization")
set targets {prx_part {62.0 60.5 63.5} prx_top {60.0 58.5 61.5}}
set channel_max 40.0

# Sort the instances
set cell_area 0.0
set cells {}
set macro_area 0.0
set parts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "prx_part"} {
    lappend parts [list [[$inst getBBox] xMin] $inst]
  } elseif {[$master isBlock]} {
    set macro_area [expr {$macro_area + [area [$inst getBBox]]}]
  } elseif {[$master getType] ni {CORE_SPACER CORE_WELLTAP}} {
    set cell_area [expr {$cell_area + [$master getWidth] / double($dbu) * [$master getHeight] / double($dbu)}]
    lappend cells $inst
  }
}
set parts [lmap pair [lsort -integer -index 0 $parts] {lindex $pair 1}]

# Utilization of the core, less the partitions at the top
set core [$block getCoreArea]
set free_area [area $core]
foreach inst $parts {
  set free_area [expr {$free_area - [area [$inst getBBox]]}]
}
lassign [dict get $targets $level] target low high
set utilization [expr {100.0 * ($cell_area + $macro_area) / $free_area}]
set what [expr {$level eq "prx_top" ? "free-area utilization" : "utilization"}]
set text [format "%s %s %.2f%% (%.0f um2 of cells, %.0f um2 of macros in %.0f um2), target %.0f%%, %.1f%% to %.1f%%" \
  $level $what $utilization $cell_area $macro_area $free_area $target $low $high]
set in_band [expr {$utilization >= $low && $utilization <= $high}]
if {!$in_band && [pending_row $level-utilization]} {
  puts "pending: $text (listed as $level-utilization)"
} elseif {$in_band && [pending_row $level-utilization]} {
  judge 0 "$text, but signoff/pending still lists $level-utilization"
} else {
  judge $in_band $text
}

# Channels between the partitions: width, and no cell or row in them
if {$level eq "prx_top"} {
  judge [expr {[llength $parts] == 4}] "the top holds [llength $parts] partitions"
  for {set index 0} {$index + 1 < [llength $parts]} {incr index} {
    set west [[lindex $parts $index] getBBox]
    set east [[lindex $parts [expr {$index + 1}]] getBBox]
    set x0 [$west xMax]
    set x1 [$east xMin]
    set y0 [expr {max([$west yMin], [$east yMin])}]
    set y1 [expr {min([$west yMax], [$east yMax])}]
    set width [expr {($x1 - $x0) / double($dbu)}]
    set names "[[lindex $parts $index] getName] and [[lindex $parts [expr {$index + 1}]] getName]"
    judge [expr {$width > 0 && $width <= $channel_max}] [format "channel between %s is %.2f um wide, at most %.1f" $names $width $channel_max]
    set inside {}
    foreach inst $cells {
      set box [$inst getBBox]
      if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
        lappend inside [$inst getName]
      }
    }
    set rows 0
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
        incr rows
      }
    }
    judge [expr {![llength $inside] && !$rows}] \
      "channel between $names is plain ([llength $inside] cells[expr {[llength $inside] ? ", such as [lindex $inside 0]" : ""}], $rows rows)"
  }
}

judge $final "$level figures are of its routed database"
if {$failures} {
  puts "UTILIZATION FAIL ($failures failed)"
  exit 1
}
puts "UTILIZATION PASS"
