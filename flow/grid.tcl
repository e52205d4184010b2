# Power grid

set previous 2_macros
source flow/load.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source flow/$level/grid.tcl
file delete $build/reports/grid_failed_vias.rpt
pdngen -failed_via_report $build/reports/grid_failed_vias.rpt
if {[file exists $build/reports/grid_failed_vias.rpt]} {
  error "grid: vias failed, see $build/reports/grid_failed_vias.rpt"
}

# Every supply net connected and every macro supply pin on the grid
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $build/3_grid.odb
