# One input of a spare gate leaves its tie for a logic net.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match spare_*_xor2_lvt [$inst getName]]} {
    set spare $inst
    break
  }
}
set pin [$spare findITerm B]
$spare setDoNotTouch 0
[$pin getNet] setDoNotTouch 0
$pin disconnect
$pin connect [[$block findBTerm rst_n] getNet]
$spare setDoNotTouch 1
