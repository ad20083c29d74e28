# Usage: DB=stage.odb OUT=insts.txt openroad -exit scripts/layout_dump.tcl
read_db $::env(DB)
set block [ord::get_db_block]
set out [open $::env(OUT) w]
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax] [$block getDefUnits]"
foreach inst [$block getInsts] {
  set m [$inst getMaster]
  set b [$inst getBBox]
  set kind [expr {[$m isBlock] ? "macro" : "cell"}]
  if {[string match "TAPCELL*" [$m getName]]} { set kind tap }
  if {[string match "FILLER*" [$m getName]] || [string match "DECAP*" [$m getName]]} { set kind fill }
  puts $out "$kind [$b xMin] [$b yMin] [$b xMax] [$b yMax] [$m getName]"
}
close $out
