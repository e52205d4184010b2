# Deliberate faults for the utilization and channel check

# remove every third standard cell of the partition
if {[$block getName] eq "prx_part"} {
  set index 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [incr index] % 3 == 0} {
      odb::dbInst_destroy $inst
    }
  }
}

# widen the channel west of u_part3 by 10 um
if {[$block getName] eq "prx_top"} {
  set part [$block findInst u_part3]
  lassign [$part getLocation] x y
  $part setPlacementStatus PLACED
  $part setLocation [expr {$x + 10 * $dbu}] $y
  $part setPlacementStatus FIRM
}
