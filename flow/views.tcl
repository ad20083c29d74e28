source $::env(FLOW_DIR)/setup.tcl
load_stage
set ::clock_tree_built 1
file mkdir $stage_dir
set mode $::env(VIEW_MODE)

# ABSTRACT AND NETLIST
if {$::env(VIEW) eq "physical"} {
  write_abstract_lef -bloat_occupied_layers $stage_dir/$design.lef
  write_verilog $stage_dir/$design.v
  exit
}

# PARASITICS
# The kit has one set of extraction rules, so every corner's SPEF comes from
# the same model. The SPEF is read before the constraints, so that the port
# budgets find the mean clock arrival on extracted wires, and again after
# them, because a load set later is not timed until then.
set_via_resistances
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef $stage_dir/$design.[pid].spef
write_spef $spef
foreach corner $::env(FLOW_CORNERS) {
  read_spef -corner $corner $spef
}

# CONSTRAINTS
# A timing view must not count the clock port's driving cell into every arc,
# so the timing views are read with a run-time copy of the mode's constraints
# without set_driving_cell. The handed-over SDC keeps it.
set sdc $::env(FLOW_DIR)/constraints/$mode.sdc
if {$::env(VIEW) eq "timing"} {
  set source [open $sdc]
  set text [read $source]
  close $source
  if {![regsub -all -line {^set_driving_cell .*$} $text {} text]} {
    error "$mode.sdc has no set_driving_cell line to take out"
  }
  set sdc $stage_dir/$mode.no_driver.sdc
  set copy [open $sdc w]
  puts -nonewline $copy $text
  close $copy
}
read_constraints $sdc
set_propagated_clock [all_clocks]
foreach corner $::env(FLOW_CORNERS) {
  read_spef -corner $corner $spef
}

switch $::env(VIEW) {
  timing {
    # One corner a session: with several loaded, the fast view gets the slow
    # clock-to-output and hides hold misses at the top.
    set corner $::env(FLOW_CORNERS)
    if {[llength $corner] != 1} {
      error "a timing view needs exactly one corner, not '$corner'"
    }
    file rename -force $spef $stage_dir/${design}_$corner.spef
    write_timing_model -scene $corner -library_name ${design}_$corner $stage_dir/${design}_$corner.lib

    # Mean clock arrival at the registers, from which the port budgets count
    set latency [open $stage_dir/${design}_$corner.latency w]
    foreach clock {clk ring_clk} {
      puts $latency [format "%s %.1f" $clock [mean_clock_arrival $clock]]
    }
    close $latency
  }
  constraints {
    file delete $spef
    write_sdc -no_timestamp $stage_dir/${design}_$mode.sdc
  }
  default {
    error "VIEW must be physical, timing or constraints, not $::env(VIEW)"
  }
}
