source $::env(FLOW_DIR)/setup.tcl
load_stage
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints $::env(FLOW_DIR)/constraints/func.sdc
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
source $::env(FLOW_DIR)/summary.tcl

# GLOBAL ROUTE AFTER THE HOLD REPAIR
# The delay cells and their moves cost up to 107 ps of setup on the bank
# write paths once routed again, so setup is repaired a second time. In the
# session that added the delay cells, any repair stops with EST-0104, so
# this is a stage of its own.
global_route -congestion_iterations 50 -congestion_report_file $stage_dir/congestion.rpt
estimate_parasitics -global_routing
stage_summary $stage_dir/global_route_before_repair.rpt

# As in the groute stage, the repairs run outside the router's incremental
# mode, which only wraps the legalisation.
repair_design -slew_margin 30 -cap_margin 10
repair_timing -setup -repair_tns 100
global_route -start_incremental
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $stage_dir/congestion_repair.rpt
estimate_parasitics -global_routing
stage_summary $stage_dir/global_route_repaired.rpt
puts [exec cat $stage_dir/global_route_before_repair.rpt $stage_dir/global_route_repaired.rpt]

# HOLD AFTER THE SETUP REPAIR
# On run 29 the setup repair and the new global route above took fast-corner
# hold from the groute stage's +10 ps margin to -2.8 ps, so the margins are
# topped up here. Delay cells made in this session leave the router's
# estimate unusable (a second global route here read routes missing on old
# nets), so the route stage routes the design again from scratch.
source $::env(FLOW_DIR)/hold.tcl
repair_hold_margins top-up
detailed_placement
check_placement

write_verilog $stage_dir/$design.v
save_stage
