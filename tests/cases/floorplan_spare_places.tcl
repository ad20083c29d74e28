# One spare gate of a west cluster is moved 110 um east, into a bank channel.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match spare_w*_and2_lvt [$inst getName]]} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + [ord::microns_to_dbu 110]}] $y
    $inst setPlacementStatus FIRM
    break
  }
}
