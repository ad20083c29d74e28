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

# CLOCK ON ROUTED PARASITICS
# The router puts leaf clock nets on M2 and M3, while the tree was built and
# balanced on an M5 estimate, so the spread of the sink arrivals and the
# worst clock slew at SS are reported again here.
set spread [open $stage_dir/clock_routed.rpt w]
set arrivals {}
set worst_slew 0.0
foreach pin [all_registers -clock clk -clock_pins] {
  lappend arrivals [get_property $pin arrival_max_rise]
  set slew [get_property $pin slew_max]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin [get_full_name $pin]
  }
}
set arrivals [lsort -real $arrivals]
puts $spread [format "clk sinks %d, arrival at SS from %.1f to %.1f ps, spread %.1f ps" [llength $arrivals] \
  [lindex $arrivals 0] [lindex $arrivals end] [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
puts $spread [format "worst clock slew at SS %.1f ps at %s" $worst_slew $worst_pin]
close $spread
puts [exec cat $stage_dir/clock_routed.rpt]

# REPAIR ON ROUTED PARASITICS
# Routed nets on M2 and M3 are slower than the placement estimate, and run 12
# left 296 pins over the 320 ps slew limit at SS, so slew and capacitance are
# repaired here with a 20% margin before setup. The repairs run outside the
# router's incremental mode, which only wraps the legalisation, so that only
# the nets that it moves are routed again: with the repairs inside it, run 22
# stopped in repair_timing with GRT-0229 (an edge usage of 65535, that is,
# below zero).
repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -repair_tns 100
global_route -start_incremental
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
