# Deliberate faults for the top-level floorplan check

# remove every third standard cell of the routed top, fill cells aside, which
# takes about 13 points off its utilization. The routed top gets no other fault.
if {$stage eq "routed"} {
  set index 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] ne "CORE_SPACER" && [incr index] % 3 == 0} {
      odb::dbInst_destroy $inst
    }
  }
  return
}

# widen the channel east of u_part2 by 10 um
set part [$block findInst u_part3]
lassign [$part getLocation] x y
$part setPlacementStatus PLACED
$part setLocation [expr {$x + 10000}] $y
$part setPlacementStatus FIRM

# turn the upper macro of the west stack so that its pins face north, away
# from the gap
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_2P_256x32_c2_bm_bist"} {
    lappend results [list [[$inst getBBox] xMin] [expr {-[[$inst getBBox] yMax]}] $inst]
  }
}
set result [lindex [lsort -integer -index 0 [lsort -integer -index 1 $results]] 0 2]
set before [[$result getBBox] yMin]
$result setPlacementStatus PLACED
$result setOrient MX
lassign [$result getLocation] x y
$result setLocation $x [expr {$y + $before - [[$result getBBox] yMin]}]
$result setPlacementStatus FIRM

# move the VSS tap at 50% of the south edge 60 um east
set tech [[ord::get_db] getTech]
set ground [$block findBTerm VSS]
foreach bpin [$ground getBPins] {
  set box [lindex [$bpin getBoxes] 0]
  if {[$box yMin] == 0 && abs(([$box xMin] + [$box xMax]) / 2 - [[$block getDieArea] dx] / 2) < 50000} {
    set layer [$box getTechLayer]
    set coordinates [list [expr {[$box xMin] + 60000}] [$box yMin] [expr {[$box xMax] + 60000}] [$box yMax]]
    odb::dbBPin_destroy $bpin
    set moved [odb::dbBPin_create $ground]
    odb::dbBox_create $moved $layer {*}$coordinates
    $moved setPlacementStatus FIRM
  }
}

# put one finger-touch output on the east edge
set output [$block findBTerm {ftb_out[0]}]
odb::dbBPin_destroy [lindex [$output getBPins] 0]
set bpin [odb::dbBPin_create $output]
set die [$block getDieArea]
odb::dbBox_create $bpin [$tech findLayer Metal3] [expr {[$die xMax] - 400}] 1800000 [$die xMax] 1800200
$bpin setPlacementStatus FIRM

# run an 8 um VDD line for 100 um at 3 um from a VSS strap
foreach swire [[$block findNet VSS] getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2" && [$box getWireShapeType] eq "STRIPE"} {
      set strap $box
    }
  }
}
set line [odb::dbSWire_create [$block findNet VDD] ROUTED]
odb::dbSBox_create $line [$strap getTechLayer] [expr {[$strap xMin] + 500000}] [expr {[$strap yMax] + 3000}] \
  [expr {[$strap xMin] + 600000}] [expr {[$strap yMax] + 11000}] STRIPE
