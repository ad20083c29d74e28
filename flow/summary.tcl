# STAGE SUMMARY
# Slack at both corners, cells and utilization, fill and decap aside.
proc stage_summary {file} {
  set block [ord::get_db_block]
  set summary [open $file w]
  foreach scene {slow fast} {
    foreach side {max min} {
      set wns [expr {1e12 * [sta::worst_slack_scene [sta::find_scene $scene] $side]}]
      set tns [expr {1e12 * [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] $side]}]
      puts $summary [format "%s_%s_wns_ps %.1f\n%s_%s_tns_ps %.1f" $scene $side $wns $scene $side $tns]
    }
  }
  set cell_area 0
  set macro_area 0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight]}]
    } elseif {![string match FILL* [$master getName]] && ![string match DECAP* [$master getName]]} {
      incr cells
      set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
    }
  }
  set dbu2 [expr {pow([$block getDbUnitsPerMicron], 2)}]
  set core [$block getCoreArea]
  puts $summary "cells $cells"
  puts $summary [format "cell_area_um2 %.1f" [expr {$cell_area / $dbu2}]]
  puts $summary [format "utilization_pct %.1f" [expr {100.0 * ($cell_area + $macro_area) / ([$core dx] * [$core dy])}]]
  close $summary
}
