# Scan enable tree within the fanout limit

# The timing repairs run with scan_en held at 0 by case analysis, so they
# may add loads to a net of its tree. Walk the tree from the port through its
# buffers and inverters, and split each net over the limit with buffers that
# take its farthest loads.
set tree_block [ord::get_db_block]
set tree_buffer [[ord::get_db] findMaster $scan_port_buffer]
set tree_nets [list [[$tree_block findBTerm scan_en] getNet]]
set split 0
for {set index 0} {$index < [llength $tree_nets]} {incr index} {
  set net [lindex $tree_nets $index]
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lappend loads $iterm
    set inst [$iterm getInst]
    if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend tree_nets [$out getNet]
        }
      }
    }
  }
  set count [llength $loads]

  # Keep the port itself driving buffers alone, since sign-off wants a buffer
  # between every port and its logic.
  set logic_on_port 0
  if {$index == 0} {
    foreach iterm $loads {
      if {![regexp {^sg13g2_(buf|inv)_} [[[$iterm getInst] getMaster] getName]]} {
        set logic_on_port 1
      }
    }
  }
  if {$count <= $scan_enable_fanout && !$logic_on_port} {
    continue
  }
  if {$logic_on_port} {
    set buffers [expr {int(ceil(double($count) / $scan_enable_fanout))}]
    set kept 0
  } else {
    set buffers [expr {int(ceil(double($count - $scan_enable_fanout) / ($scan_enable_fanout - 1)))}]
    set kept [expr {$scan_enable_fanout - $buffers}]
  }
  set driver [$net getFirstOutput]
  set driver_x 0
  set driver_y 0
  if {$driver ne "NULL"} {
    lassign [$driver getAvgXY] found driver_x driver_y
  }
  set ranked {}
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    lappend ranked [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $iterm]
  }
  set moved [lmap entry [lrange [lsort -integer -index 0 $ranked] $kept end] {lindex $entry 1}]
  for {set group 0} {$group < $buffers} {incr group} {
    set members [lrange $moved [expr {$group * $scan_enable_fanout}] [expr {($group + 1) * $scan_enable_fanout - 1}]]
    set name "scan_enable_split_[$net getId]_$group"
    set buffer [odb::dbInst_create $tree_block $tree_buffer $name]
    set branch [odb::dbNet_create $tree_block "${name}_net"]
    lassign [[lindex $members 0] getAvgXY] found x y
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    foreach iterm $members {
      $iterm disconnect
      $iterm connect $branch
    }
    lappend tree_nets $branch
  }
  incr split
}
puts "scan_enable: $split nets of the scan enable tree split to the fanout limit of $scan_enable_fanout"
