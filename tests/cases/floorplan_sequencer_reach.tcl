set block [ord::get_db_block]
set net [[$block findBTerm chn_issue_valid] getNet]
for {set depth 0} {$depth < 4} {incr depth} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {[string match DFF* [[$driver getMaster] getName]]} {
    $driver setLocation 20000 20000
    break
  }
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal]} {
      set net [$iterm getNet]
    }
  }
}
