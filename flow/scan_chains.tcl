# Scan chain wiring, tracing and net fanout

# Wire the flops of a chain in order, from the given net. A hop longer than
# the limit gets a buffer beside the flop that drives it, so that the hop's
# wire does not load the flop's own logic. Given a start point, the first hop
# is measured from there. Return the net of the last flop's output, the wire
# from flop to flop and the number of hop buffers.
proc wire_chain {chain chain_net order start buffer_master hop_limit} {
  set block [ord::get_db_block]
  set wire 0
  set hop_buffers 0
  set previous $start
  foreach inst $order {
    set scan_input [$inst findITerm SCD]
    $scan_input disconnect
    set here [$inst getLocation]
    if {$previous ne ""} {
      set hop [expr {abs([lindex $previous 0] - [lindex $here 0]) + abs([lindex $previous 1] - [lindex $here 1])}]
      set wire [expr {$wire + $hop}]
      if {$hop > $hop_limit} {
        set hop_buffer [odb::dbInst_create $block $buffer_master "scan_hop_buffer_${chain}_$hop_buffers"]
        $hop_buffer setLocation {*}$previous
        $hop_buffer setPlacementStatus PLACED
        [$hop_buffer findITerm A] connect $chain_net
        set chain_net [odb::dbNet_create $block "scan_hop_${chain}_$hop_buffers"]
        [$hop_buffer findITerm X] connect $chain_net
        incr hop_buffers
      }
    }
    $scan_input connect $chain_net
    set chain_net [[$inst findITerm Q] getNet]
    if {$chain_net eq "NULL"} {
      set chain_net [odb::dbNet_create $block "scan_chain_${chain}_[$inst getId]"]
      [$inst findITerm Q] connect $chain_net
    }
    set previous $here
  }
  return [list $chain_net $wire $hop_buffers]
}

# Follow a scan path from a net through buffers, delay cells and inverter
# pairs to the next scan inputs, or to the given port, which is returned as
# PORT. An odd number of inverters in front of either is an error of the
# calling stage.
proc scan_next {stage net port {depth 0} {inverted 0}} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} {
      if {$inverted} {
        error "$stage: $port is driven inverted"
      }
      lappend found PORT
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      if {$inverted} {
        error "$stage: [$inst getName] takes its scan input inverted"
      }
      lappend found $inst
    } elseif {$depth < 12 && [regexp {^sg13g2_(buf|inv|dlygate4sd[0-9])_} $master_name]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend found {*}[scan_next $stage [$out getNet] $port [expr {$depth + 1}] [expr {$inverted ^ [string match sg13g2_inv_* $master_name]}]]
        }
      }
    }
  }
  return $found
}

# Walk a chain from a net, flop by flop, while each scan path leads to
# exactly one flop. Return the flops in chain order and whether the walk
# ended on the port. A walk that comes back to one of its flops is an error
# of the calling stage.
proc scan_walk {stage net port} {
  set flops {}
  set seen [dict create]
  set next [scan_next $stage $net $port]
  while {[llength $next] == 1 && [lindex $next 0] ne "PORT"} {
    set flop [lindex $next 0]
    if {[dict exists $seen [$flop getName]]} {
      error "$stage: the chain to $port comes back to [$flop getName]"
    }
    dict set seen [$flop getName] 1
    lappend flops $flop
    set next {}
    set q_net [[$flop findITerm Q] getNet]
    if {$q_net ne "NULL"} {
      set next [scan_next $stage $q_net $port]
    }
  }
  return [list $flops [expr {$next eq "PORT"}]]
}

# Count the instances with a scan input
proc scan_flop_count {block} {
  set count 0
  foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} {
      incr count
    }
  }
  return $count
}

# Check that the walked chains hold every edge-triggered register of the
# timing libraries, less the macros and the flops that the exceptions list.
# The count comes from the libraries, not from the stitch's own list of scan
# flops, so that a flop left plain or left out of the list is found.
proc check_chains_hold {stage block walked exceptions} {
  set macros [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      dict set macros [string map {\\ {}} [$inst getName]] 1
    }
  }
  set in_chain [dict create]
  foreach inst $walked {
    dict set in_chain [string map {\\ {}} [$inst getName]] 1
  }
  set required 0
  set held 0
  set missing {}
  foreach cell [all_registers -edge_triggered -cells] {
    set name [get_full_name $cell]
    if {[dict exists $macros $name]} {
      continue
    }
    set listed 0
    foreach {pattern because} $exceptions {
      if {[regexp $pattern $name]} {
        set listed 1
      }
    }
    if {$listed} {
      continue
    }
    incr required
    if {[dict exists $in_chain $name]} {
      incr held
    } else {
      lappend missing $name
    }
  }
  puts "$stage: the chains hold $held of $required registers outside the scan exceptions"
  if {[llength $missing]} {
    error "$stage: the chains hold $held of $required registers outside the scan exceptions, such as [join [lrange $missing 0 4] {, }]"
  }
}

# Check every signal net against the fanout limit, counted in scan shift
# too, where the scan enable and the chains are live
proc check_fanout {stage block limit} {
  set over {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads > $limit} {
      lappend over "[$net getName] ($loads)"
    }
  }
  if {[llength $over]} {
    error "$stage: [llength $over] nets over the fanout limit of $limit, such as [lrange $over 0 4]"
  }
}
