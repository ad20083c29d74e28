source $::env(FLOW_DIR)/setup.tcl
load_stage
set block [ord::get_db_block]
set ::clock_tree_built 1
file mkdir $stage_dir

# CONSTRAINTS
# A timing view must not count the clock port's driving cell into every arc,
# so the views are written from a run-time copy of the mode's constraints
# without set_driving_cell.
set mode $::env(VIEW_MODE)
set source [open $::env(FLOW_DIR)/constraints/$mode.sdc]
set text [read $source]
close $source
if {![regsub -all -line {^set_driving_cell .*$} $text {} text]} {
  error "$mode.sdc has no set_driving_cell line to take out"
}
set copy [open $stage_dir/$mode.no_driver.sdc w]
puts -nonewline $copy $text
close $copy
read_constraints $stage_dir/$mode.no_driver.sdc
set_propagated_clock [all_clocks]

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules

switch $::env(VIEW) {
  timing {
    # One corner a session: with several loaded, the fast view gets the slow
    # clock-to-output and hides hold misses at the top.
    set corner $::env(FLOW_CORNERS)
    if {[llength $corner] != 1} {
      error "a timing view needs exactly one corner, not '$corner'"
    }
    write_timing_model -scene $corner -library_name ${design}_$corner $stage_dir/${design}_$corner.lib
  }
  physical {
    write_abstract_lef -bloat_occupied_layers $stage_dir/$design.lef
    write_verilog $stage_dir/$design.v
    write_spef $stage_dir/$design.spef
    write_sdc -no_timestamp $stage_dir/${design}_$mode.sdc
  }
  constraints {
    write_sdc -no_timestamp $stage_dir/${design}_$mode.sdc
  }
  default {
    error "VIEW must be timing, physical or constraints, not $::env(VIEW)"
  }
}
