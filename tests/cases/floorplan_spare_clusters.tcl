# One spare gate of the first cluster is deleted, so its cluster is short.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_*_nor2_rvt [$inst getName]]} {
    [[$inst findITerm A] getNet] setDoNotTouch 0
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    break
  }
}
