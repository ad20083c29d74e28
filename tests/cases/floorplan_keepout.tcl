set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_256x256" && [regexp {bank[^0-9]*0[^0-9]} [$inst getName]]} {
    set bank $inst
  }
}
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    set box [$bank getBBox]
    $inst setLocation [expr {[$box xMax] + 540}] [expr {[$box yMin] + 27000}]
    break
  }
}
