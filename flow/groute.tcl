source $::env(FLOW_DIR)/setup.tcl
load_stage
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints $::env(FLOW_DIR)/constraints/func.sdc
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]

# GLOBAL ROUTE
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
global_route -congestion_iterations 50 -congestion_report_file $stage_dir/congestion.rpt -verbose
estimate_parasitics -global_routing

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
stage_summary $stage_dir/global_route_before_repair.rpt

# CLOCK LEAVES ON ROUTED PARASITICS
# The router puts leaf clock nets on M2 and M3, while the tree was built and
# balanced on an M5 estimate, so leaf arrivals move by 30 to 60 ps and clock
# slews grow once routed. A buffer whose clock pins see more than 80 ps of
# slew at SS (about 55 ps at TT, against the 60 ps limit) is sized up, and
# the tree is balanced again on these parasitics with the clock stage's
# procedure, in two rounds.
source $::env(FLOW_DIR)/clock_tree.tcl
set delay_buffers 0
foreach inst [$block getInsts] {
  if {[regexp {^clock_delay_([0-9]+)$} [$inst getName] -> index] && $index > $delay_buffers} {
    set delay_buffers $index
  }
}
set delay_reasons {}
set stage_delay 25.0
set sink_stage_delay 40.0
set next_size {4 8 8 12 12 16f}
set clock_report [open $stage_dir/clock_balance.rpt w]
for {set round 0} {$round < 2} {incr round} {
  global_route -start_incremental
  set worst_slew [dict create]
  foreach pin [all_registers -clock_pins] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    set slew [expr {1e12 * [get_property $pin slew_max]}]
    if {![dict exists $worst_slew $net] || $slew > [dict get $worst_slew $net]} {
      dict set worst_slew $net $slew
    }
  }
  set resized 0
  dict for {net slew} $worst_slew {
    if {$slew <= 80.0} continue
    set inst [[net_driver $net] getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^BUFx([0-9]+f?)_ASAP7_75t_(.*)$} $master -> size vt] || ![dict exists $next_size $size]} continue
    $inst swapMaster [[ord::get_db] findMaster BUFx[dict get $next_size $size]_ASAP7_75t_$vt]
    puts $clock_report [format "round %d: %s %s to BUFx%s, clock slew %.1f ps at SS" $round [$inst getName] \
      $master [dict get $next_size $size] $slew]
    incr resized
  }
  estimate_parasitics -global_routing
  set arrivals [sink_arrivals]
  set node_latest [dict create]
  set root [[$block findBTerm clk] getNet]
  set target [subtree_latest $root]
  set times [lsort -real [dict values $arrivals]]
  set delayed 0
  set before $delay_buffers
  balance $root 0.0 $round
  puts $clock_report [format "round %d: sinks from %.1f to %.1f ps, %d leaf drivers sized up, %d nodes delayed, %d buffers" \
    $round [lindex $times 0] [lindex $times end] $resized $delayed [expr {$delay_buffers - $before}]]
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
}
foreach entry $delay_reasons {
  puts $clock_report [join $entry "  "]
}
close $clock_report
foreach scene {slow fast} {
  report_clock_skew -setup -scenes $scene -digits 1 >> $stage_dir/clock_balance.rpt
}
puts [exec head -4 $stage_dir/clock_balance.rpt]

# REPAIR ON ROUTED PARASITICS
# Only the nets that the repair touches are routed again. Routed nets on M2
# and M3 are slower than the placement estimate, and run 12 left 296 pins over
# the 320 ps slew limit at SS, so slew and capacitance are repaired here with
# a 20% margin before setup.
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -repair_tns 100
detailed_placement
global_route -end_incremental -congestion_report_file $stage_dir/congestion_repair.rpt
estimate_parasitics -global_routing

# HOLD ON ROUTED PARASITICS
# Leaf clock nets move by up to 60 ps from the tree's estimate once routed,
# and repair_timing -hold on the global route's parasitics made no progress
# in 40 minutes. Each endpoint short of the hold margin at either corner gets
# a chain of delay cells ahead of its pin instead, never longer than its
# setup slack at the slow corner allows.
set hold_margin 10.0
set delay_cell [[ord::get_db] findMaster HB4xp67_ASAP7_75t_$primary_vt]
set stage_delay {fast 30.0 slow 65.0}
proc delay_pin {pin stages} {
  set block [ord::get_db_block]
  set iterm [sta::sta_to_db_pin $pin]
  lassign [$iterm getAvgXY] found x y
  set feed [$iterm getNet]
  $iterm disconnect
  for {set stage 0} {$stage < $stages} {incr stage} {
    set index [incr ::hold_cells]
    set cell [odb::dbInst_create $block $::delay_cell hold_delay_$index]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $feed
    set feed [odb::dbNet_create $block hold_delay_net_$index]
    [$cell findITerm Y] connect $feed
  }
  $iterm connect $feed
}
set hold_cells 0
for {set round 0} {$round < 2} {incr round} {
  # Path ends last only until the next search, so the endpoints are read
  # out first.
  set wanted [dict create]
  set pins [dict create]
  dict for {scene delay} $stage_delay {
    foreach end [find_timing_paths -path_delay min -scenes $scene -slack_max $hold_margin -group_path_count 100000 -endpoint_path_count 1] {
      set name [get_full_name [$end pin]]
      set stages [expr {int(ceil(($hold_margin - 1e12 * [$end slack]) / $delay))}]
      dict set pins $name [$end pin]
      if {![dict exists $wanted $name] || [dict get $wanted $name] < $stages} {
        dict set wanted $name $stages
      }
    }
  }
  set plan {}
  set limited 0
  dict for {name stages} $wanted {
    set setup [find_timing_paths -path_delay max -scenes slow -to $name -group_path_count 1 -endpoint_path_count 1]
    if {[llength $setup]} {
      set room [expr {int(floor((1e12 * [[lindex $setup 0] slack] - $hold_margin) / [dict get $stage_delay slow]))}]
      if {$room < $stages} {
        set stages [expr {max(0, $room)}]
        incr limited
      }
    }
    if {$stages > 0} {
      lappend plan [list [dict get $pins $name] $stages]
    }
  }
  foreach entry $plan {
    delay_pin {*}$entry
  }
  puts "hold round $round: [llength $plan] endpoints delayed, $limited limited by setup, $hold_cells delay cells"
}
detailed_placement
check_placement

write_verilog $stage_dir/$design.v
save_stage
