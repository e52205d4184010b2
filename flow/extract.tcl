# Parasitic extraction of a finished layout

# Read the layout from its DEF with the kit's views, and the partition's
# abstract at the top
source flow/kit.tcl
set level $::env(PRX_LEVEL)
set build $::env(PRX_BUILD)
source flow/$level/settings.tcl
source flow/$level/backend.tcl
read_lef $kit_tech_lef
read_lef $kit_cell_lef
if {$level eq "prx_top"} {
  read_lef [kit_macro_view RM_IHPSG13_2P_256x32_c2_bm_bist lef]
  read_lef $::env(PRX_PART_ABSTRACT)/prx_part.lef
} else {
  read_lef [kit_macro_view RM_IHPSG13_1P_64x64_c2_bm_bist lef]
}
# The finish stage extracts its DEF into spef/, and the top's ECO an edit of
# its own into the folder that it names
set def_file $build/11_final.def
set spef_dir $build/spef
if {[info exists ::env(PRX_EXTRACT_DEF)]} {
  set def_file $::env(PRX_EXTRACT_DEF)
  set spef_dir $::env(PRX_EXTRACT_DIR)
}
read_def $def_file

# Keep the cut layers at the technology LEF's resistance. The platform's RC
# script, which this session does not read, sets them ten times lower.
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "CUT" && [$layer getResistance] <= 0.0} {
    error "extract: cut layer [$layer getName] has no resistance"
  }
}

# Extract the nominal model and write one SPEF per corner, its capacitance
# scaled by the spread of the kit's other rule sets
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $extraction_rules
file mkdir $spef_dir
write_spef $spef_dir/nominal.spef
set input [open $spef_dir/nominal.spef]
set nominal [read $input]
close $input
if {[string first "*C_UNIT 1 PF" $nominal] < 0} {
  error "extract: the SPEF has no *C_UNIT 1 PF line to scale"
}
foreach {corner scale} $corner_capacitance {
  set output [open $spef_dir/$corner.spef w]
  puts -nonewline $output [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $nominal]
  close $output
  puts "extract: wrote $spef_dir/$corner.spef, capacitance times $scale"
}
