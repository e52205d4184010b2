# Shared set-up of every stage

set level $::env(PRX_LEVEL)
set build $::env(PRX_BUILD)
source flow/kit.tcl
source flow/$level/settings.tcl
set_thread_count $::env(PRX_THREADS)
file mkdir $build/reports

# Slow corner timing libraries
read_liberty $kit_cell_lib
foreach master $macro_masters {
  read_liberty [kit_macro_view $master lib]
}
if {[info exists block_libs]} {
  foreach lib $block_libs {
    read_liberty $lib
  }
}

# Layout from the previous stage, or the LEF views for the first one
if {[info exists previous]} {
  read_db $build/$previous.odb
} else {
  read_lef $kit_tech_lef
  read_lef $kit_cell_lef
  foreach master $macro_masters {
    read_lef [kit_macro_view $master lef]
  }
}

# Wire parasitics and the constraints of the mode that the flow closes
if {[info exists previous]} {
  source $platform/setRC.tcl
  read_sdc constraints/$level.sdc
  set_routing_layers -signal $signal_layers
}
