# Final layout, netlist and parasitics

set ::clock_tree_built 1
set previous 10_eco
source flow/load.tcl
source flow/$level/backend.tcl

# Write the database, DEF and netlist before extraction, which drops the
# router's patches
write_db $build/11_final.odb
write_def $build/11_final.def
write_verilog -remove_cells $fill_cells $build/11_final.v

# Trace each scan chain in the final netlist, from its scan_in port through
# buffers and inverter pairs to a scan input, and from each flop's output to
# the next one
set block [ord::get_db_block]
proc scan_loads {net {depth 0} {inverted 0}} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      if {$inverted} {
        error "finish: [$inst getName] takes its scan input inverted"
      }
      lappend found $inst
    } elseif {$depth < 12 && [regexp {^sg13g2_(buf|inv|dlygate4sd[0-9])_} $master_name]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend found {*}[scan_loads [$out getNet] [expr {$depth + 1}] [expr {$inverted ^ [string match sg13g2_inv_* $master_name]}]]
        }
      }
    }
  }
  return $found
}
proc scan_reaches_port {net port {depth 0} {inverted 0}} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} {
      return [expr {!$inverted}]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {[$iterm isInputSignal] && $depth < 12 && [regexp {^sg13g2_(buf|inv|dlygate4sd[0-9])_} $master_name]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"
            && [scan_reaches_port [$out getNet] $port [expr {$depth + 1}] [expr {$inverted ^ [string match sg13g2_inv_* $master_name]}]]} {
          return 1
        }
      }
    }
  }
  return 0
}
set scan_report [open $build/reports/11_final_scan.rpt w]
set chained 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set next [scan_loads [[$block findBTerm "scan_in\[$chain\]"] getNet]]
  set length 0
  set last ""
  while {[llength $next] == 1} {
    set last [lindex $next 0]
    incr length
    set next [scan_loads [[$last findITerm Q] getNet]]
  }
  if {[llength $next] > 1 || $last eq "" || ![scan_reaches_port [[$last findITerm Q] getNet] "scan_out\[$chain\]"]} {
    error "finish: chain $chain breaks after $length flops, at [expr {$last eq "" ? "its scan input" : [$last getName]}]"
  }
  puts $scan_report "chain $chain: $length flops from scan_in\[$chain\] to scan_out\[$chain\], last [$last getName]"
  incr chained $length
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} {
    incr scan_flops
  }
}
puts $scan_report "$chained of $scan_flops scan flops traced"
close $scan_report
puts [exec cat $build/reports/11_final_scan.rpt]
if {$chained != $scan_flops} {
  error "finish: the chains hold $chained of $scan_flops scan flops"
}

# Every signal net within the fanout limit, counted in scan shift too,
# where the scan enable and the chains are live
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
  if {$loads > $scan_enable_fanout} {
    lappend over "[$net getName] ($loads)"
  }
}
if {[llength $over]} {
  error "finish: [llength $over] nets over the fanout limit of $scan_enable_fanout, such as [lrange $over 0 4]"
}

# Extract the parasitics with OpenROAD's extractor, in a session of its own
# on the DEF, as sign-off does. The router's own extraction read the
# partition's worst path 0.065 ns slower than sign-off's from the same rules,
# and the partition's timing views, written from it, then failed the top's
# minimum-period check (run record "Partition views and extraction").
exec openroad -exit -no_init flow/extract.tcl >@ stdout 2>@ stderr

# Time the slow corner on its extracted parasitics
read_spef $build/spef/slow.spef
set stage 11_final
source flow/clocks.tcl
source flow/timing.tcl
report_clock_skew >> $build/reports/11_final.rpt
