# Flat design of both levels

# Every input comes from the make fragment's variables. A missing one stops
# the session, so the check fails instead of timing less than it should.
proc flat_setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "flat: $name is not set"
  }
  return $::env($name)
}
proc flat_file {name} {
  set path [flat_setting $name]
  if {![file isfile $path]} {
    error "flat: $path ($name) is missing"
  }
  return $path
}

set mode [flat_setting PRX_FLAT_MODE]
set corner [flat_setting PRX_FLAT_CORNER]
set part_netlist [flat_file PRX_PART_NETLIST]
set part_spef [file join [flat_setting PRX_PART_SPEF_DIR] $corner.spef]
set top_netlist [flat_file PRX_TOP_NETLIST]
set top_spef [flat_file PRX_TOP_SPEF]
set top_stage [flat_setting PRX_TOP_STAGE]
set top_estimate [flat_setting PRX_TOP_ESTIMATE]
set top_tree [flat_setting PRX_TOP_CLOCK_TREE]
if {![file isfile $part_spef]} {
  error "flat: $part_spef is missing"
}
puts "flat: mode $mode, corner $corner, top from $top_stage"

# Corner libraries
# The partitions are linked from their netlist, so the partition's own
# timing view is never read here.
source flow/kit.tcl
set sram_lib_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set corner_suffixes {
  slow {slow_1p08V_125C slow_1p08V_125C}
  fast {fast_1p32V_m40C fast_1p32V_m55C}
}
if {![dict exists $corner_suffixes $corner]} {
  error "flat: unknown corner $corner, expected slow or fast"
}
lassign [dict get $corner_suffixes $corner] cell_suffix sram_suffix
read_liberty $platform/lib/sg13g2_stdcell_$cell_suffix.lib
foreach master {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_liberty $sram_lib_dir/${master}_$sram_suffix.lib
}

# Link the top with the partitions flat
read_verilog $part_netlist
read_verilog $top_netlist
link_design prx_top
set partitions [lsort [lmap cell [get_cells -filter "ref_name == prx_part" *] {get_full_name $cell}]]
if {$partitions ne {u_part0 u_part1 u_part2 u_part3}} {
  error "flat: the top holds the partitions '$partitions', not u_part0 to u_part3"
}

# Parasitics of each level
# They are read before the constraints, because the port budgets take their
# reference register from the clock arrivals seen when the SDC is read, and
# without wires that register lies up to 0.06 ns from the mean. They are read
# again after the SDC, whose port loads are timed wrongly until then.
proc read_parasitics {} {
  global top_spef part_spef partitions
  read_spef $top_spef
  foreach partition $partitions {
    read_spef -path $partition $part_spef
  }
}
read_parasitics

# Constraints of the mode
# The clocks are propagated only once the top has a tree. Before that the
# top's clock nets are single nets without parasitics, and every clock is
# taken as ideal, the partitions' trees included.
set ::env(PRX_MODE) $mode
set ::clock_tree_built $top_tree
read_sdc constraints/prx_top.sdc
if {[info exists ::env(PRX_FLAT_EXTRA_SDC)] && $::env(PRX_FLAT_EXTRA_SDC) ne ""} {
  puts "flat: adding $::env(PRX_FLAT_EXTRA_SDC)"
  read_sdc $::env(PRX_FLAT_EXTRA_SDC)
}
if {$top_tree} {
  set_propagated_clock [all_clocks]
}
read_parasitics
puts "flat: [llength [get_cells -hierarchical *]] cells, top parasitics $top_spef, partition parasitics $part_spef"
