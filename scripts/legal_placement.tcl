# Legal placement of the routed top

source flow/prx_top/settings.tcl
set def_file [setting_from_env PRX_LEGAL_DEF $build_dir/11_final.def]
if {![file isfile $def_file]} {
  puts "fail: no routed top $def_file"
  puts "LEGAL PLACEMENT FAIL"
  exit 1
}
puts "legal_placement: reading $def_file"
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $def_file
set block [ord::get_db_block]

# Apply a deliberate fault, to see the check fail
if {[info exists ::env(PRX_LEGAL_EDIT)] && $::env(PRX_LEGAL_EDIT) ne ""} {
  puts "legal_placement: applying $::env(PRX_LEGAL_EDIT)"
  source $::env(PRX_LEGAL_EDIT)
}

# Give each row index of the core that holds no row a probe row of one site
# on the core's west edge. The rows stop at the partitions, whose side
# margins lie within the macro halo, and OpenROAD's check_placement stops on
# a range check without a verdict when whole row indices are missing. A
# probe row holds no cell, so the verdict on the placed cells stays the same.
set core [$block getCoreArea]
set row_pitch [expr {round($row_height * [$block getDbUnitsPerMicron])}]
set site_pitch [expr {round($site_width * [$block getDbUnitsPerMicron])}]
set present [dict create]
set site NULL
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  dict set present $y 1
  set site [$row getSite]
}
set rows [expr {[$core dy] / $row_pitch}]
set probes 0
for {set index 0} {$index < $rows} {incr index} {
  set y [expr {[$core yMin] + $index * $row_pitch}]
  if {![dict exists $present $y]} {
    odb::dbRow_create $block probe_$index $site [$core xMin] $y [expr {$index % 2 ? "MX" : "R0"}] HORIZONTAL 1 $site_pitch
    incr probes
  }
}
set cells 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    incr cells
  }
}
puts "legal_placement: $rows row indices, $probes of them given a probe row, $cells cells"

# Check every cell against its rows, sites and neighbours
if {[catch {check_placement -verbose} message]} {
  puts "fail: check_placement: $message"
  puts "LEGAL PLACEMENT FAIL"
  exit 1
}
puts "pass: check_placement found no placement violation among $cells cells"
puts "LEGAL PLACEMENT PASS"
