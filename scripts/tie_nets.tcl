# Span and load of the tie nets

# Read one stage's database, named by PRX_TIE_DB, and report for the nets of
# the tie cells the largest load count, the largest span of their loads and
# the farthest load from its tie cell, in um
read_db $::env(PRX_TIE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set limit [expr {[info exists ::env(PRX_TIE_SPAN)] ? $::env(PRX_TIE_SPAN) : 80.0}]
set nets 0
set shared 0
set over 0
set most_loads 0
set widest {0.0 none}
set farthest {0.0 none}
foreach inst [$block getInsts] {
  if {![regexp {^sg13g2_tie(hi|lo)$} [[$inst getMaster] getName]]} {
    continue
  }
  set net NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
    }
  }
  if {$net eq "NULL"} {
    continue
  }
  incr nets
  lassign [$inst getLocation] tie_x tie_y
  set xs {}
  set ys {}
  set reach 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
    set reach [expr {max($reach, (abs($x - $tie_x) + abs($y - $tie_y)) / double($dbu))}]
  }
  set loads [llength $xs]
  if {$loads == 0} {
    continue
  }
  if {$loads > 1} {
    incr shared
  }
  set span [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
  if {$span > $limit} {
    incr over
  }
  set most_loads [expr {max($most_loads, $loads)}]
  if {$span > [lindex $widest 0]} {
    set widest [list $span [$net getName] $loads]
  }
  if {$reach > [lindex $farthest 0]} {
    set farthest [list $reach [$net getName] $loads]
  }
}
puts "ties: $nets tie nets, $shared of them shared, at most $most_loads loads"
puts [format "ties: widest load span %.1f um on %s (%d loads), %d nets over %.0f um" {*}$widest $over $limit]
puts [format "ties: farthest load %.1f um from its tie cell on %s (%d loads)" {*}$farthest]
