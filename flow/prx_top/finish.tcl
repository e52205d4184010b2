# Top-level final layout, netlist and parasitics

set ::clock_tree_built 1
set stage_input 10_eco.odb
set read_constraints 1
source flow/prx_top/load.tcl
source flow/prx_top/backend.tcl
set_thread_count $place_threads
set_routing_layers -signal $signal_layers
# read the partition chains' lengths
source flow/prx_top/part_chains.tcl

# Repair the nets whose slews the routed layout leaves over their limit, alone
# and with a margin, as a last edit in which every other cell is held, and
# with the test ports free of case analysis. The repairs on the placement keep
# their margin on estimated wires, and top-route-12 left a scan-enable buffer
# 2.3 mm from its eight loads: 2.75 ns against 2.51 ns at the slow corner
# (release run of 6be777f). Inside the ECO the same repair moved the hold
# repair's cells beside it, and setup missed by 0.13 ns (runs top-eco-9 and
# top-eco-10).
source flow/prx_top/wires.tcl
source flow/prx_top/electrical.tcl
source flow/eco_edit.tcl
set_propagated_clock [all_clocks]
set slew_dir $build_dir/slew
file mkdir $slew_dir/reports
write_def $slew_dir/routed.def
set ::env(PRX_EXTRACT_DEF) $slew_dir/routed.def
set ::env(PRX_EXTRACT_DIR) $slew_dir
exec openroad -exit -no_init flow/extract.tcl >@ stdout 2>@ stderr
unset ::env(PRX_EXTRACT_DEF) ::env(PRX_EXTRACT_DIR)
read_spef $slew_dir/slow.spef
set test_ports [get_ports {test_mode scan_en}]
unset_case_analysis $test_ports
set slew_report $slew_dir/reports/slew.rpt
report_check_types -max_slew -violators > $slew_report
set input [open $slew_report]
set slew_pins 0
set slew_nets [dict create]
foreach line [split [read $input] \n] {
  if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
    set net [sta::sta_to_db_net [get_nets -of_objects [get_pins $name]]]
    dict set slew_nets [$net getName] $net
    incr slew_pins
  }
}
close $input
if {$slew_pins != [sta::max_slew_violation_count]} {
  error "finish: $slew_report names $slew_pins pins over their slew limit, the timer counts [sta::max_slew_violation_count]"
}
puts [format "finish: %d pins over their slew limit on %d nets: %s" $slew_pins [dict size $slew_nets] [dict keys $slew_nets]]
if {[dict size $slew_nets]} {
  remove_fillers
  eco_note
  global_route -start_incremental
  set held {}
  foreach net [$block getNets] {
    if {![dict exists $slew_nets [$net getName]] && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  # keep a tenth of each limit in hand for the routes
  repair_design -slew_margin 10
  foreach net $held {
    $net setDoNotTouch 0
  }
  adopt_fenced_cells
  eco_patch $slew_dir
  if {$eco_violations || $eco_antennas || $eco_markers} {
    error "finish: $eco_violations router violations, $eco_antennas antenna violations, $eco_markers rule markers after the slew repair"
  }
}
set_case_analysis 0 $test_ports

# Write the database, DEF and netlist before extraction, which drops the
# router's patches
write_db $build_dir/11_final.odb
write_def $build_dir/11_final.def
write_verilog -remove_cells $fill_cells $build_dir/11_final.v

# Scan chain tracing
source flow/scan_chains.tcl

# Trace the top's part of each chain in the final netlist, from the
# partition's scan output to the scan output port, and check that the scan
# input port reaches the partition's scan input
set scan_report [open $build_dir/reports/11_final_scan.rpt w]
set chain_count [llength [get_ports scan_in*]]
set chained 0
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set part [$block findInst "u_part[expr {$chain / $part_chains}]"]
  set part_chain [expr {$chain % $part_chains}]
  set port "scan_out\[$chain\]"
  set input_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set reached 0
  set front [list $input_net]
  for {set depth 0} {$depth < 12 && !$reached && [llength $front]} {incr depth} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if {[$iterm getInst] eq $part && [[$iterm getMTerm] getName] eq "scan_in\[$part_chain\]"} {
          set reached 1
        } elseif {[$iterm isInputSignal] && [regexp {^sg13g2_buf_} [[[$iterm getInst] getMaster] getName]]} {
          foreach out [[$iterm getInst] getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              lappend next [$out getNet]
            }
          }
        }
      }
    }
    set front $next
  }
  if {!$reached} {
    error "finish: scan_in\[$chain\] does not reach [$part getName]/scan_in\[$part_chain\]"
  }
  lassign [scan_walk finish [[$part findITerm "scan_out\[$part_chain\]"] getNet] $port] order ended
  set length [llength $order]
  if {!$ended} {
    error "finish: chain $chain breaks after $length top flops"
  }
  set part_length [dict get $part_lengths $part_chain]
  lappend lengths [expr {$part_length + $length}]
  puts $scan_report "chain $chain: [expr {$part_length + $length}] flops, scan_in\[$chain\] through [$part getName] chain $part_chain ($part_length) and $length top flops to $port"
  incr chained $length
}
set scan_flops [scan_flop_count $block]
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
set imbalance [expr {100.0 * ($longest - $shortest) / $shortest}]
puts $scan_report "$chained of $scan_flops top scan flops traced, chains $shortest to $longest flops, [format %.2f $imbalance]% apart"
close $scan_report
puts [exec cat $build_dir/reports/11_final_scan.rpt]
if {$chained != $scan_flops} {
  error "finish: the chains hold $chained of $scan_flops top scan flops"
}
if {$imbalance > $scan_balance_pct} {
  error "finish: chains differ by [format %.1f $imbalance]%"
}

# Check the fanout of every signal net
check_fanout finish $block $scan_enable_fanout

# Extract the parasitics with OpenROAD's extractor, in a session of its own
# on the DEF, as sign-off does. The router's own extraction read the
# partition's worst path 0.065 ns slower than sign-off's from the same rules,
# and the partition's timing views, written from it, then failed the top's
# minimum-period check (run record "Partition views and extraction").
exec openroad -exit -no_init flow/extract.tcl >@ stdout 2>@ stderr

# Time the slow corner on its extracted parasitics
read_spef $build_dir/spef/slow.spef
set build $build_dir
set stage 11_final
source flow/prx_top/clocks.tcl
source flow/timing.tcl
report_clock_skew >> $build_dir/reports/11_final.rpt
