source $::env(FLOW_DIR)/setup.tcl
load_stage
set block [ord::get_db_block]
read_constraints $::env(FLOW_DIR)/constraints/func.sdc

# NETLIST CLEAN-UP
# Synthesis buffers are dropped so that placement sees the real fanouts; ties
# get one cell for each load.
remove_buffers
repair_tie_fanout -separation 2 TIELOx1_ASAP7_75t_$primary_vt/L
repair_tie_fanout -separation 2 TIEHIx1_ASAP7_75t_$primary_vt/H

# SEQUENCER REGISTERS
# The sequencer port leaves only 350 ps inside the block, so its registers
# are fixed under their pins, along the north core edge, while global
# placement pulls their logic to them; legalization later spreads them over
# the nearest free sites.
set core_top [ord::dbu_to_microns [[$block getCoreArea] yMax]]
set sequencer_registers {}
foreach bterm [$block getBTerms] {
  if {[string match chn_* [$bterm getName]]} {
    foreach inst [port_registers $bterm] {
      lappend sequencer_registers [list [$bterm getName] [$inst getName]]
    }
  }
}
foreach entry $sequencer_registers {
  lassign $entry port register
  set inst [$block findInst $register]
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  $inst setLocation $x [ord::microns_to_dbu [expr {$core_top - 1.0}]]
  $inst setPlacementStatus FIRM
}
puts "[llength $sequencer_registers] sequencer registers moved under their pins"

# GLOBAL PLACEMENT
global_placement -density $::env(PLACE_DENSITY) -timing_driven -routability_driven -pad_left 1 -pad_right 1
foreach entry $sequencer_registers {
  [$block findInst [lindex $entry 1]] setPlacementStatus PLACED
}

# CLOCK AND RESET PINS
# They move to the mouth of the channel nearer the centroid of the clock
# sinks (registers, clock gates and SRAMs).
set sink_x 0.0
set sinks 0
foreach inst [concat [all_registers -cells] [get_cells -hierarchical -filter "ref_name =~ fakeram*"]] {
  lassign [[sta::sta_to_db_inst $inst] getLocation] x y
  set sink_x [expr {$sink_x + [ord::dbu_to_microns $x]}]
  incr sinks
}
set sink_x [expr {$sink_x / $sinks}]
lassign [channel_mouths] mouth_a mouth_b
if {abs($sink_x - $mouth_a) <= abs($sink_x - $mouth_b)} {
  set channel "A $mouth_a"
} else {
  set channel "B $mouth_b"
}
place_root_pins [lindex $channel 1]
set report [open $stage_dir/root_pins.rpt w]
puts $report [format "sink_centroid_x %.2f\nsinks %d\nchannel %s\nmouth_x %.2f" $sink_x $sinks {*}$channel]
close $report

# ELECTRICAL REPAIR
# Every switching port gets its own buffer at the pin.
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_$primary_vt
repair_design

# TIMING REPAIR
# A second round at legal places recovers what legalization cost.
estimate_parasitics -placement
repair_timing -setup
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
global_connect
estimate_parasitics -placement

# REPORTS
# Worst setup paths at the slow corner by clock, then the crossings, then
# hold at the fast corner (before the clock tree, so hold is not repaired).
set paths $stage_dir/worst_paths.rpt
report_checks -path_delay max -scenes slow -path_group clk -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew capacitance fanout input_pin} -digits 1 > $paths
report_checks -path_delay max -scenes slow -path_group ring_clk -group_path_count 3 -digits 1 >> $paths
report_checks -path_delay max -scenes slow -path_group {path delay} -group_path_count 3 -digits 1 >> $paths
report_checks -path_delay min -scenes fast -group_path_count 5 -endpoint_path_count 1 -digits 1 >> $paths

set summary [open $stage_dir/timing.rpt w]
foreach {side scene} {max slow min fast} {
  set wns [expr {1e12 * [sta::worst_slack_scene [sta::find_scene $scene] $side]}]
  set tns [expr {1e12 * [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] $side]}]
  puts $summary [format "%s_%s_wns_ps %.1f\n%s_%s_tns_ps %.1f" $scene $side $wns $scene $side $tns]
}

# Worst slow-corner setup slack of each kind of path.
proc worst_setup {args} {
  set worst ""
  foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 1 {*}$args] {
    if {$worst eq "" || [$path slack] < [$worst slack]} {
      set worst $path
    }
  }
  if {$worst eq ""} {
    return "none"
  }
  return [format "%.1f ps at %s" [expr {1e12 * [$worst slack]}] [get_full_name [$worst pin]]]
}
set registered_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni {clk ring_clk rst_n ring_rst_n rel_tready scan_en}} {
    lappend registered_inputs $port
  }
}
set macros [get_cells -hierarchical -filter "ref_name =~ fakeram*"]
puts $summary "register_to_register [worst_setup -from [all_registers -clock_pins] -to [all_registers -data_pins]]"
puts $summary "input_to_register [worst_setup -from $registered_inputs]"
puts $summary "rst_n [worst_setup -from [get_ports rst_n]]"
puts $summary "rel_tready [worst_setup -from [get_ports rel_tready]]"
puts $summary "register_to_output [worst_setup -to [all_outputs]]"
puts $summary "into_sram [worst_setup -to $macros]"
puts $summary "out_of_sram [worst_setup -from $macros]"
close $summary
puts [exec cat $stage_dir/timing.rpt]

report_design_area
write_verilog $stage_dir/$design.v

# FLOW CHECKS
# The placed design must be fully constrained, its macros legal and every
# supply pin on the grid; any failure stops the flow.
source $::env(FLOW_DIR)/checks.tcl
set failures [flow_checks]
if {[llength $failures]} {
  write_db $stage_dir/$design.failed.odb
  error "placement checks failed:\n[join $failures \n]"
}

save_stage
