source $::env(FLOW_DIR)/setup.tcl
load_stage
set block [ord::get_db_block]
set db [ord::get_db]
read_constraints $::env(FLOW_DIR)/constraints/func.sdc

# Shift paths are repaired with the functional ones, so scan_en is left free
# in the flow; the sign-off modes hold it by case analysis.
unset_case_analysis [get_ports scan_en]

# SCAN FLOPS
# The kit's scan flop has four pins more than the plain one, so swapMaster
# refuses it: each flop is rebuilt under its own name, at its own place.
set plain_flops {}
foreach inst [$block getInsts] {
  if {[regexp {^DFFHQN(x[0-9])_ASAP7_75t_(S?L|R)$} [[$inst getMaster] getName] -> drive vt]} {
    lappend plain_flops [list $inst SDFH${drive}_ASAP7_75t_$vt]
  }
}
set scan_flops {}
set firm_flops {}
foreach entry $plain_flops {
  lassign $entry inst scan_master
  set name [$inst getName]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  set group [$inst getGroup]
  lassign [$inst getLocation] x y
  set nets {}
  set held {}
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    dict set nets $pin $net
    if {$net ne "NULL" && [$net isDoNotTouch]} {
      lappend held $net
      $net setDoNotTouch 0
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block [$db findMaster $scan_master] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$inst findITerm $pin] connect $net
    }
  }
  # A spare flop's D is on its cluster's dont_touch tie net. The scan flop is
  # wider, so a spare flop is legalized with the others and held FIRM again
  # afterwards.
  foreach net $held {
    $net setDoNotTouch 1
  }
  if {$status eq "FIRM"} {
    lappend firm_flops $inst
  }
  # The ring node's flops keep their fence, which legalization would
  # otherwise push them out of, since it is exclusive.
  if {$group ne "NULL"} {
    $group addInst $inst
  }
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend scan_flops $inst
}
puts "[llength $scan_flops] flops swapped to scan flops"

# SCAN ENABLE
# scan_en gets its own buffer at the pin and reaches every scan flop and the
# clock gates' test enables. The chains are stitched after the clock tree,
# by clock leaf.
set scan_en_port [$block findBTerm scan_en]
set box [[lindex [$scan_en_port getBPins] 0] getBBox]
set core [$block getCoreArea]
set scan_en_buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_$primary_vt] scan_en_buffer]
$scan_en_buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {max([$box yMin], [$core yMin])}]
$scan_en_buffer setPlacementStatus PLACED
set scan_en [odb::dbNet_create $block scan_en_buffered]
foreach iterm [[$scan_en_port getNet] getITerms] {
  $iterm disconnect
  $iterm connect $scan_en
}
[$scan_en_buffer findITerm A] connect [$scan_en_port getNet]
[$scan_en_buffer findITerm Y] connect $scan_en
foreach inst $scan_flops {
  [$inst findITerm SE] connect $scan_en
}
global_connect

# ELECTRICAL REPAIR
# scan_en now reaches every flop, so it is buffered here, ahead of the clock
# tree.
estimate_parasitics -placement
repair_design
detailed_placement
foreach inst $firm_flops {
  $inst setPlacementStatus FIRM
}
check_placement
estimate_parasitics -placement

# REPORTS
set summary [open $stage_dir/summary.rpt w]
foreach {side scene} {max slow min fast} {
  set wns [expr {1e12 * [sta::worst_slack_scene [sta::find_scene $scene] $side]}]
  set tns [expr {1e12 * [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] $side]}]
  puts $summary [format "%s_%s_wns_ps %.1f\n%s_%s_tns_ps %.1f" $scene $side $wns $scene $side $tns]
}
set cell_area 0
set macro_area 0
set cells 0
set scan_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight]}]
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
  if {[string match SDFH* [$master getName]]} {
    incr scan_flops
  }
}
set dbu2 [expr {pow([$block getDbUnitsPerMicron], 2)}]
set core [$block getCoreArea]
puts $summary "cells $cells"
puts $summary "scan_flops $scan_flops"
puts $summary [format "cell_area_um2 %.1f" [expr {$cell_area / $dbu2}]]
puts $summary [format "utilization_pct %.1f" [expr {100.0 * ($cell_area + $macro_area) / ([$core dx] * [$core dy])}]]
close $summary
puts [exec cat $stage_dir/summary.rpt]

write_verilog $stage_dir/$design.v
save_stage

