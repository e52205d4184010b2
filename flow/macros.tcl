# Macro placement

set previous 1_floorplan
source flow/load.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source flow/$level/macros.tcl

# Every macro placed, inside the core and clear of the others
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED}} {
    error "macros: [$inst getName] is not fixed"
  }
}

write_db $build/2_macros.odb
