# Flat timing across the levels

source scripts/flat_load.tcl
set report [flat_setting PRX_FLAT_REPORT]
file mkdir [file dirname $report]

# Slack of the whole design
set setup_slack [sta::worst_slack -max]
set hold_slack [sta::worst_slack -min]
set setup_tns [sta::total_negative_slack -max]
set hold_tns [sta::total_negative_slack -min]
set setup_failing [sta::endpoint_violation_count max]
set hold_failing [sta::endpoint_violation_count min]

# Worst paths through a partition's ports, which only this run times
proc worst_path {delay pins} {
  set paths [find_timing_paths -path_delay $delay -through $pins -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    return [list "" "no path" ""]
  }
  set path [lindex $paths 0]
  return [list [format %.3f [get_property $path slack]] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
}
set boundary [get_pins -of_objects [get_cells $partitions]]
lassign [worst_path max $boundary] cross_setup cross_setup_from cross_setup_to
lassign [worst_path min $boundary] cross_hold cross_hold_from cross_hold_to

# Write the report
set output [open $report w]
puts $output "flat timing, mode $mode, corner $corner, top from $top_stage"
if {$top_estimate} {
  puts $output "estimate: the top's parasitics are estimated from its placement"
}
if {!$top_tree} {
  puts $output "estimate: the top has no clock tree, so every clock is ideal"
}
puts $output [format "setup: worst %.3f ns, total %.3f ns, %d failing endpoints" $setup_slack $setup_tns $setup_failing]
puts $output [format "hold: worst %.3f ns, total %.3f ns, %d failing endpoints" $hold_slack $hold_tns $hold_failing]
puts $output [format "setup across the levels: worst %s ns, from %s to %s" $cross_setup $cross_setup_from $cross_setup_to]
puts $output [format "hold across the levels: worst %s ns, from %s to %s" $cross_hold $cross_hold_from $cross_hold_to]
close $output
report_checks -path_delay max -group_path_count 5 -format end >> $report
report_checks -path_delay min -group_path_count 5 -format end >> $report
report_checks -path_delay max -fields {slew cap} -digits 3 >> $report
report_checks -path_delay min -fields {slew cap} -digits 3 >> $report
report_checks -path_delay max -through $boundary -fields {slew cap} -digits 3 >> $report
report_checks -path_delay min -through $boundary -fields {slew cap} -digits 3 >> $report
puts "flat: wrote $report"

# Judge the slack
set failed 0
foreach {kind slack tns failing} [list setup $setup_slack $setup_tns $setup_failing hold $hold_slack $hold_tns $hold_failing] {
  set line [format "%s %s %s slack %.3f ns, total %.3f ns, %d endpoints" $mode $corner $kind $slack $tns $failing]
  if {$slack < 0} {
    puts "fail: $line"
    incr failed
  } else {
    puts "pass: $line"
  }
}
puts [format "note: %s %s across the levels, setup %s ns and hold %s ns" $mode $corner $cross_setup $cross_hold]
if {$failed} {
  exit 1
}
