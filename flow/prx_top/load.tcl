# Top-level design loading

source flow/prx_top/settings.tcl

# read the libraries of the placement corner
foreach lib [dict get $corner_libs $corner] {
  read_liberty $lib
}

# read the previous stage, or the netlist for the first one
if {[info exists stage_input]} {
  read_db $build_dir/$stage_input
} else {
  read_lef $tech_lef
  read_lef $cell_lef
  foreach lef $macro_lefs {
    read_lef $lef
  }
  read_verilog $netlist
  link_design prx_top
}

# read the functional constraints
if {[info exists read_constraints] && $read_constraints} {
  set ::env(PRX_MODE) func
  read_sdc $sdc_file
}
set_dont_use $dont_use

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Cells keep free sites beside them wherever they are placed or legalized
set_placement_padding -global -left $cell_padding -right $cell_padding
