# Deliberate fault for the legal placement check

# move one buffer a third of a site off the grid
foreach inst [$block getInsts] {
  if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + 160}] $y
    puts "legal_fault: [$inst getName] moved 0.16 um east"
    break
  }
}
