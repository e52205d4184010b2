# Clock network fanout

# Walk every net of the clock networks from the given clock ports through
# buffers, inverters, clock gates and muxes, each net once. Return the
# number of nets, the largest fanout and the net that has it.
proc clock_network_fanout {ports} {
  set block [ord::get_db_block]
  set clock_fanout 0
  set clock_fanout_net ""
  set clock_nets {}
  foreach port $ports {
    lappend clock_nets [[$block findBTerm $port] getNet]
  }
  set seen [dict create]
  for {set index 0} {$index < [llength $clock_nets]} {incr index} {
    set net [lindex $clock_nets $index]
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      incr loads
      set inst [$iterm getInst]
      if {![regexp {^sg13g2_(buf|inv|slgcp|lgcp|mux2)_} [[$inst getMaster] getName]]} {
        continue
      }
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend clock_nets [$out getNet]
        }
      }
    }
    if {$loads > $clock_fanout} {
      set clock_fanout $loads
      set clock_fanout_net [$net getName]
    }
  }
  return [list [dict size $seen] $clock_fanout $clock_fanout_net]
}
