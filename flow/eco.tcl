source $::env(FLOW_DIR)/setup.tcl
load_stage
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints $::env(FLOW_DIR)/constraints/func.sdc
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]

# PARASITICS
# The routed wires, extracted at each corner from the kit's rules.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $stage_dir/$design.start.spef
foreach scene {slow fast} {
  read_spef -corner $scene $stage_dir/$design.start.spef
}

# OPEN THE ROUTED DATABASE
# Fill comes out so that new and resized cells can be legalized; the
# incremental global route then tracks which nets change.
remove_fillers
global_route -start_incremental

# EDITS
# Each ECO round puts its repairs or netlist edits here. Every cell that was
# there before stays LOCKED, so only new and resized cells move.
set fixed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend fixed $inst
  }
}
detailed_placement
foreach inst $fixed {
  $inst setPlacementStatus PLACED
}

# REROUTE
global_route -end_incremental
detailed_route -output_drc $stage_dir/drc.rpt -verbose 1

set fillers {}
foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
  lappend fillers ${cell}_ASAP7_75t_$primary_vt
}
filler_placement $fillers
global_connect
check_placement

write_def $stage_dir/$design.def
write_verilog $stage_dir/$design.v
save_stage
