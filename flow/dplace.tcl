# Detailed placement

set previous 5_gplace
source flow/load.tcl

# Legalize, then win back what legalization cost on late paths
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose

set stage 6_dplace
source flow/report.tcl
write_db $build/6_dplace.odb
write_def $build/6_dplace.def
