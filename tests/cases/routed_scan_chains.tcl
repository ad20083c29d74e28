# A flop in the middle of a chain loses its scan input, so the chain breaks.
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && [incr count] == 5000} {
    [$inst findITerm SI] disconnect
    break
  }
}
