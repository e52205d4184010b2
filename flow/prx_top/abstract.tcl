# Partition abstract and timing views

source flow/prx_top/settings.tcl
set part_db [setting_from_env PRX_PART_DB build/prx_part/11_final.odb]
set part_sdc [setting_from_env PRX_PART_SDC constraints/prx_part.sdc]
set part_spef_dir [setting_from_env PRX_PART_SPEF_DIR build/prx_part/spef]
set view [setting_from_env PRX_ABSTRACT_VIEW lef]
file mkdir $abstract_dir

# Each corner's view is written in a session of its own, because with several
# corners loaded every view takes the slow corner's clock-to-output.
set view_libs [dict create \
  slow [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
             $kit/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib] \
  typ  [list $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
             $kit/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C.lib] \
  fast [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
             $kit/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_fast_1p32V_m55C.lib]]

# write the block's LEF, with every layer that it uses blocked over its area
if {$view eq "lef"} {
  read_db $part_db
  write_abstract_lef -bloat_occupied_layers $abstract_dir/$part_master.lef
  puts "abstract: wrote $abstract_dir/$part_master.lef"
} else {
  if {![dict exists $view_libs $view]} {
    error "abstract: unknown view '$view', expected lef, slow, typ or fast"
  }
  foreach lib [dict get $view_libs $view] {
    read_liberty $lib
  }
  read_db $part_db

  # read the constraints without their driving cells
  source flow/plain_sdc.tcl
  read_view_constraints $part_sdc $abstract_dir/${part_master}_${view}_no_driver.sdc

  # read the partition's extracted parasitics
  # A placed partition gets placement estimates only when asked for, so that
  # such a view never stands in for a routed one unnoticed.
  set spef $part_spef_dir/$view.spef
  if {[setting_from_env PRX_ABSTRACT_ESTIMATE 0]} {
    puts "abstract: the $view view uses parasitics estimated from placement"
    source $platform/setRC.tcl
    estimate_parasitics -placement
  } elseif {[file exists $spef]} {
    read_spef $spef
  } else {
    error "abstract: no $spef (set PRX_ABSTRACT_ESTIMATE=1 for a view of an unrouted partition)"
  }

  write_timing_model -library_name ${part_master}_$view -cell_name $part_master $abstract_dir/${part_master}_$view.lib
  puts "abstract: wrote $abstract_dir/${part_master}_$view.lib"

  # The mean clock arrival at the partition's registers from its clock pin at
  # this corner, which the view hides. The top's flat reference for port
  # budgets takes in these registers (flow/prx_top/levels.tcl).
  set total 0.0
  set count 0
  foreach pin [all_registers -clock_pins] {
    set gate 0
    foreach out [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
      if {[sta::is_clock $out]} {
        set gate 1
      }
    }
    if {!$gate} {
      set total [expr {$total + [get_property $pin arrival_max_rise]}]
      incr count
    }
  }
  if {!$count} {
    error "abstract: no register clock pins in the $view view's session"
  }
  set output [open $abstract_dir/${part_master}_${view}_clocks.txt w]
  puts $output [format "registers: %d clock pins, mean arrival %.4f ns from %s at the %s corner" \
    $count [expr {$total / $count}] $clock_pin $view]
  close $output
  puts "abstract: wrote $abstract_dir/${part_master}_${view}_clocks.txt"
}
