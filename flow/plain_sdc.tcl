# Constraints of a timing view

# Read a level's functional constraints without their set_driving_cell
# lines, through a copy written to plain_sdc. With them, a timing view counts
# the clock port's driver into every arc.
proc read_view_constraints {sdc plain_sdc} {
  set input [open $sdc]
  set output [open $plain_sdc w]
  foreach line [split [read $input] \n] {
    if {![regexp {^\s*set_driving_cell\M} $line]} {
      puts $output $line
    }
  }
  close $input
  close $output
  set ::env(PRX_MODE) func
  read_sdc $plain_sdc
  set_propagated_clock [all_clocks]
}
