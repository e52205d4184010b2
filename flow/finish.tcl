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
source flow/scan_chains.tcl
set block [ord::get_db_block]
set scan_report [open $build/reports/11_final_scan.rpt w]
set chained 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set port "scan_out\[$chain\]"
  lassign [scan_walk finish [[$block findBTerm "scan_in\[$chain\]"] getNet] $port] order ended
  set length [llength $order]
  if {!$ended || !$length} {
    error "finish: chain $chain breaks after $length flops, at [expr {$length ? [[lindex $order end] getName] : "its scan input"}]"
  }
  puts $scan_report "chain $chain: $length flops from scan_in\[$chain\] to $port, last [[lindex $order end] getName]"
  incr chained $length
}
set scan_flops [scan_flop_count $block]
puts $scan_report "$chained of $scan_flops scan flops traced"
close $scan_report
puts [exec cat $build/reports/11_final_scan.rpt]
if {$chained != $scan_flops} {
  error "finish: the chains hold $chained of $scan_flops scan flops"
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
read_spef $build/spef/slow.spef
set stage 11_final
source flow/clocks.tcl
source flow/timing.tcl
report_clock_skew >> $build/reports/11_final.rpt
