foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_256x256" && [regexp {bank[^0-9]*1[^0-9]} [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient MY
  }
}
