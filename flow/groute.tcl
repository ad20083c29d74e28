source $::env(FLOW_DIR)/setup.tcl
load_stage
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints $::env(FLOW_DIR)/constraints/func.sdc
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]

# MACRO FACE KEEP-OUTS
# Routing strips on M2 and M3 along every macro face, kept through the
# detailed route and taken out in the final stage (flow/keepouts.tcl).
source $::env(FLOW_DIR)/keepouts.tcl
add_macro_face_keepouts $block

# GLOBAL ROUTE
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
global_route -congestion_iterations 50 -congestion_report_file $stage_dir/congestion.rpt -verbose
estimate_parasitics -global_routing

source $::env(FLOW_DIR)/summary.tcl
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
# repaired here with a margin before setup. On run 29 the extracted slew of
# nets over 150 ps came out up to 1.40 times the global route's estimate
# (net9774, 70 loads: 254.7 ps estimated, 330.6 ps extracted), so slew is
# repaired to 320 / 1.40, a 30% margin. The repairs run outside the
# router's incremental mode, which only wraps the legalisation, so that only
# the nets that it moves are routed again: with the repairs inside it, run 22
# stopped in repair_timing with GRT-0229 (an edge usage of 65535, that is,
# below zero).
repair_design -slew_margin 30 -cap_margin 10
repair_timing -setup -repair_tns 100
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $stage_dir/congestion_repair.rpt
estimate_parasitics -global_routing

# HOLD ON ROUTED PARASITICS
# repair_timing -hold on the global route's parasitics made no progress in
# 40 minutes, so delay cells go in by hand, with margins by endpoint class.
source $::env(FLOW_DIR)/hold.tcl
for {set round 0} {$round < 2} {incr round} {
  repair_hold_margins $round
}
detailed_placement
check_placement

write_verilog $stage_dir/$design.v
save_stage
