source $::env(FLOW_DIR)/setup.tcl
load_stage
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints $::env(FLOW_DIR)/constraints/func.sdc
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25

source $::env(FLOW_DIR)/summary.tcl

# GLOBAL ROUTE
# The preroute stage left the hold delay cells legalized; the route that the
# detailed router follows is made here.
global_route -congestion_iterations 50 -congestion_report_file $stage_dir/congestion.rpt
estimate_parasitics -global_routing
stage_summary $stage_dir/global_route_before_repair.rpt
set_max_transition 224 [current_design]
report_check_types -max_slew -violators -scene slow > $stage_dir/slew_before_repair.rpt
set_max_transition 320 [current_design]

# SLEW ON THIS ROUTE
# This route is not the one that the preroute stage repaired on, and it can
# take a net round a macro on M2 and M3. On run 36 the router took nets from
# channel-A placement buffers to bank 2 and 3 registers in channel B (100 um
# apart in x) 40 um north and back; the patch stage found six nets over
# 304 ps extracted (up to 382 ps at SS), split them, and its detailed route
# stopped on DRT-1231. This route, made again on run 36's routed database,
# put those pins at 252 to 345 ps at SS and 93 pins over the 224 ps target
# of the repair.
# So slew and capacitance are repaired here with the margin of the groute
# stage, outside the router's incremental mode as there, and only the nets
# that change are routed again. The slew reports use the 224 ps target for a
# count; 320 ps, set back after each, is the library's own limit.
repair_design -slew_margin 30 -cap_margin 10
global_route -start_incremental
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $stage_dir/congestion_repair.rpt
estimate_parasitics -global_routing
stage_summary $stage_dir/global_route.rpt
set_max_transition 224 [current_design]
report_check_types -max_slew -violators -scene slow > $stage_dir/slew_repaired.rpt
set_max_transition 320 [current_design]
puts "pins over 224 ps at SS on the global route: [regexp -all -line {VIOLATED} [exec cat $stage_dir/slew_before_repair.rpt]] before the repair, [regexp -all -line {VIOLATED} [exec cat $stage_dir/slew_repaired.rpt]] after"
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -digits 1 > $stage_dir/global_route_paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 -digits 1 >> $stage_dir/global_route_paths.rpt
puts [exec cat $stage_dir/global_route.rpt]
write_db $stage_dir/global_route.odb

# Detailed routing takes most of the run, so it starts only from a global
# route that is close to closed.
set setup_wns [expr {1e12 * [sta::worst_slack_scene [sta::find_scene slow] max]}]
set hold_wns [expr {1e12 * [sta::worst_slack_scene [sta::find_scene fast] min]}]
if {$setup_wns < -50 || $hold_wns < -20} {
  error [format "global route leaves setup at %.1f ps and hold at %.1f ps" $setup_wns $hold_wns]
}

# ANTENNAS
# The kit's technology LEF has no antenna rules, so this only confirms that
# nothing needs a diode.
set antenna_nets [check_antennas]
if {$antenna_nets > 0} {
  error "$antenna_nets nets break antenna rules and the kit has no diode cell"
}

# DETAILED ROUTE
detailed_route -output_drc $stage_dir/drc.rpt -verbose 1
write_db $stage_dir/detailed_route.odb
set report [open $stage_dir/drc.rpt]
set markers [regexp -all -line {^\s*violation type} [read $report]]
close $report

# FILL
# Each Vt has its own implant, so the filler placer needs fillers of every Vt
# that the rows hold; decaps go first, and taps stay.
set fillers {}
foreach vt $::env(VT_LIST) {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_[string map {VT ""} $vt]
  }
}
filler_placement $fillers
global_connect
check_placement

estimate_parasitics -placement
stage_summary $stage_dir/summary.rpt
set summary [open $stage_dir/summary.rpt a]
puts $summary "drc_markers $markers"
close $summary
puts [exec cat $stage_dir/summary.rpt]

write_def $stage_dir/$design.def
write_verilog $stage_dir/$design.v
save_stage
