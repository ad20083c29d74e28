source $::env(FLOW_DIR)/setup.tcl

read_verilog $::env(INPUT)
link_design $design
design_settings
set block [ord::get_db_block]

# PREDICTED AREA
# The core is sized for the routed design: scan flops, SRAM hold buffers, taps
# and repair add ROUTED_GROWTH to the synthesized cell area.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set routed_area [expr {$cell_area * (1.0 + $::env(ROUTED_GROWTH)) + $macro_area}]
set core_area [expr {$routed_area / $::env(TARGET_UTIL)}]

# CORE OUTLINE
# The bank columns (two SRAMs stacked, two channels between pairs) and the
# north strip set the least height and width. Height and width are whole row
# pairs and whole groups of sites.
set bank [[ord::get_db] findMaster fakeram7_256x256]
set bank_width [ord::dbu_to_microns [$bank getWidth]]
set bank_height [ord::dbu_to_microns [$bank getHeight]]
set least_height [expr {2 * $bank_height + $::env(MACRO_HALO) + $::env(NORTH_STRIP)}]
set least_width [expr {$::env(WEST_REGION) + 4 * $bank_width + 2 * $::env(CHANNEL_WIDTH) + $::env(EAST_REGION)}]

set row_pair 0.54
set site 0.054
set height [expr {max($least_height, sqrt($core_area / $::env(CORE_ASPECT)))}]
set height [expr {ceil($height / $row_pair) * $row_pair}]
set width [expr {max($least_width, $core_area / $height)}]
set width [expr {ceil($width / ($site * 8)) * $site * 8}]
set derived [format "%.3f x %.3f" $width $height]

# A fixed outline keeps pins, straps and bumps still while the RTL moves; it
# must still leave the routed design at most three points over the target.
if {$::env(CORE_WIDTH) ne "" && $::env(CORE_HEIGHT) ne ""} {
  set width $::env(CORE_WIDTH)
  set height $::env(CORE_HEIGHT)
}
set predicted [expr {$routed_area / ($width * $height)}]
if {$predicted > $::env(TARGET_UTIL) + 0.03 || $width < $least_width || $height < $least_height} {
  error [format "core %.3f x %.3f um is too small: %.1f%% predicted routed utilization (outline derived from the area: %s)" \
    $width $height [expr {100 * $predicted}] $derived]
}

set margin $::env(CORE_MARGIN)
set die_width [expr {$width + 2 * $margin}]
set die_height [expr {$height + 2 * $margin}]
initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]] \
  -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

set report [open $stage_dir/core.rpt w]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "macro_area_um2 %.1f" $macro_area]
puts $report [format "predicted_routed_area_um2 %.1f" $routed_area]
puts $report "derived_core_um $derived"
puts $report [format "core_um %.3f %.3f" $width $height]
puts $report [format "aspect %.2f" [expr {$width / $height}]]
puts $report [format "predicted_utilization_pct %.1f" [expr {100.0 * $routed_area / ($width * $height)}]]
close $report
puts [exec cat $stage_dir/core.rpt]

save_stage
