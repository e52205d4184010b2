# Hand-off views of a routed level

set level $::env(PRX_LEVEL)
set view $::env(PRX_VIEW)
set views_dir $::env(PRX_VIEWS)
if {$level eq "prx_top"} {
  source flow/prx_top/settings.tcl
  source flow/prx_top/backend.tcl
  set build $build_dir
  set masters [list $result_master]
} else {
  set build $::env(PRX_BUILD)
  source flow/kit.tcl
  source flow/prx_part/settings.tcl
  source flow/prx_part/backend.tcl
  set masters $macro_masters
}
set_thread_count $::env(PRX_THREADS)
file mkdir $views_dir $build/reports

# Read one corner's Liberty: cells, the level's SRAMs and, at the top, the
# partition's own view of that corner
set corner_suffixes {
  slow {slow_1p08V_125C slow_1p08V_125C}
  typ {typ_1p20V_25C typ_1p20V_25C}
  fast {fast_1p32V_m40C fast_1p32V_m55C}
}
proc read_corner {corner} {
  global corner_suffixes platform masters level abstract_dir part_master
  if {![dict exists $corner_suffixes $corner]} {
    error "views: unknown corner '$corner', expected slow, typ or fast"
  }
  lassign [dict get $corner_suffixes $corner] cell_suffix sram_suffix
  read_liberty $platform/lib/sg13g2_stdcell_$cell_suffix.lib
  foreach master $masters {
    read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${master}_$sram_suffix.lib
  }
  if {$level eq "prx_top"} {
    read_liberty $abstract_dir/${part_master}_$corner.lib
  }
}

switch $view {
  netlist {
    # Write the netlist with supply pins, without fill cells like the finish
    # stage's own netlist
    read_db $build/11_final.odb
    write_verilog -include_pwr_gnd -remove_cells $fill_cells $views_dir/${level}_pg.v
    puts "views: wrote $views_dir/${level}_pg.v"
  }
  lef {
    # Write the LEF abstract, with every layer in use blocked over the die
    read_db $build/11_final.odb
    write_abstract_lef -bloat_occupied_layers $views_dir/$level.lef
    puts "views: wrote $views_dir/$level.lef"
  }
  sdc {
    # Write one mode's constraints as the layout reads them. The port budgets
    # then name the register that stands at the mean clock arrival, and the
    # file needs none of the sign-off command's helpers.
    set mode $::env(PRX_VIEW_MODE)
    read_corner slow
    read_db $build/11_final.odb
    read_spef $build/spef/slow.spef
    set ::clock_tree_built 1
    set ::env(PRX_MODE) $mode
    read_sdc constraints/$level.sdc
    write_sdc $views_dir/${level}_$mode.sdc
    puts "views: wrote $views_dir/${level}_$mode.sdc"
  }
  timing {
    # Write one corner's timing view, in a session of its own so that no
    # view takes another corner's delays
    set corner $::env(PRX_VIEW_CORNER)
    read_corner $corner
    read_db $build/11_final.odb

    # read the functional constraints without their driving cells
    source flow/plain_sdc.tcl
    read_view_constraints constraints/$level.sdc $build/reports/view_${corner}_no_driver.sdc
    read_spef $build/spef/$corner.spef

    write_timing_model -library_name ${level}_$corner -cell_name $level $views_dir/${level}_$corner.lib
    puts "views: wrote $views_dir/${level}_$corner.lib"
  }
  default {
    error "views: unknown view '$view', expected netlist, lef, sdc or timing"
  }
}
