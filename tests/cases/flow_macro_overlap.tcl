foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x28"} {
    lassign [$inst getOrigin] x y
    $inst setPlacementStatus PLACED
    $inst setOrigin $x [expr {$y - 3000}]
    $inst setPlacementStatus FIRM
    break
  }
}
