# Hold repair with a wider margin into the macros

# For the repair alone, the macros' clock pins take the extra margin as hold
# uncertainty, which replaces the clock's own at those pins.
set macro_clock_objects {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach pin $macro_clock_pins {
      lappend macro_clock_objects [get_pins "[$inst getName]/$pin"]
    }
  }
}
set_clock_uncertainty -hold [expr {$hold_uncertainty + $macro_hold_margin - $hold_margin}] $macro_clock_objects
repair_timing -hold -hold_margin $hold_margin
unset_clock_uncertainty -hold $macro_clock_objects
