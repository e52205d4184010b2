# Timing report of a routed stage

set file $build/reports/$stage.rpt
report_design_area > $file
report_worst_slack -max -digits 3 >> $file
report_tns -max -digits 3 >> $file
report_worst_slack -min -digits 3 >> $file
report_tns -min -digits 3 >> $file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
report_checks -path_delay max -group_path_count 20 -format end >> $file
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 >> $file
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 3 >> $file
puts [format "%s: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns" $stage [sta::worst_slack -max] \
  [sta::total_negative_slack -max] [sta::worst_slack -min]]
