# PARASITICS
# extract_parasitics drops the router's patches from the database it runs on,
# so the routed design is extracted in a session of its own and the SPEF is
# read back at every corner. The constraints are read after the parasitics,
# as sign-off reads them, so that the port budgets count from the same mean
# clock arrival.
#
# A net that has the name of an instance makes its SPEF nodes read as that
# instance's pins (STA-1652), so that the net loses its parasitics. The
# rel_tready tree's buffers and their output nets share names, so such nets
# are renamed first.
proc extract_routed {} {
  set block [ord::get_db_block]
  set renamed 0
  foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
      $net rename [$net getName]_net
      incr renamed
    }
  }
  puts "$renamed nets renamed apart from instances"
  write_db $::stage_dir/renamed.odb
  set script [open $::stage_dir/extract.tcl w]
  puts $script "read_db $::stage_dir/renamed.odb"
  puts $script "foreach {layer ohms} {[via_resistances]} { \[\[ord::get_db_tech\] findLayer \$layer\] setResistance \$ohms }"
  puts $script "define_process_corner -ext_model_index 0 X"
  puts $script "extract_parasitics -ext_model_file $::platform/rcx_patterns.rules"
  puts $script "write_spef $::stage_dir/$::design.spef"
  close $script
  exec openroad -no_init -no_splash -exit -threads $::env(THREADS) $::stage_dir/extract.tcl > $::stage_dir/extract.log 2>@ stderr
  foreach scene $::env(FLOW_CORNERS) {
    read_spef -corner $scene $::stage_dir/$::design.spef
  }
  set ::clock_tree_built 1
  read_constraints $::env(FLOW_DIR)/constraints/func.sdc
  set_propagated_clock [all_clocks]
}

# PIN LOOKUP
# Pins in reports may carry escaped brackets, and the database may keep them
# escaped in instance names.
proc report_iterm {name} {
  set name [string map {\\ ""} $name]
  set split [string last / $name]
  set inst_name [string range $name 0 [expr {$split - 1}]]
  set block [ord::get_db_block]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\[ \\[ \] \\]} $inst_name]]
  }
  if {$inst eq "NULL"} {
    return NULL
  }
  return [$inst findITerm [string range $name [expr {$split + 1}] end]]
}

proc net_driver_inst {iterm} {
  if {[$iterm isOutputSignal]} {
    return [$iterm getInst]
  }
  set net [$iterm getNet]
  if {$net ne "NULL"} {
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        return [$pin getInst]
      }
    }
  }
  return NULL
}

# SLEW REPORT
# Pins over the max_slew limit at one corner, as names from the report.
proc slew_violators {scene} {
  utl::teeStringBegin
  report_check_types -max_slew -violators -scenes $scene
  set report [utl::teeStringEnd]
  set pins {}
  foreach line [split $report \n] {
    if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)$} $line -> name]} {
      lappend pins $name
    } elseif {[regexp {VIOLATED} $line]} {
      error "unreadable line in the slew report: $line"
    }
  }
  return $pins
}

# CLOCK SLEW AT TT
# Register clock pins over 57 ps of slew at TT, read in a session of that
# corner alone from the stage's extraction, as name and slew.
proc typical_clock_slews {db report} {
  set script [open $::stage_dir/clock_slew.tcl w]
  puts $script {source $::env(FLOW_DIR)/setup.tcl}
  puts $script {load_stage}
  puts $script "read_spef $::stage_dir/$::design.spef"
  puts $script {set ::clock_tree_built 1}
  puts $script {read_constraints $::env(FLOW_DIR)/constraints/func.sdc}
  puts $script {set_propagated_clock [all_clocks]}
  puts $script "set out \[open $report w\]"
  puts $script {foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew > 57.0} {
    puts $out [format "%s %.1f" [get_full_name $pin] $slew]
  }
}
close $out}
  close $script
  set saved [list $::env(INPUT) $::env(FLOW_CORNERS)]
  set ::env(INPUT) $db
  set ::env(FLOW_CORNERS) typical
  exec openroad -no_init -no_splash -exit -threads $::env(THREADS) $::stage_dir/clock_slew.tcl > $::stage_dir/clock_slew.log 2>@ stderr
  lassign $saved ::env(INPUT) ::env(FLOW_CORNERS)
  set pins {}
  set file [open $report]
  foreach line [split [string trim [read $file]] \n] {
    if {$line eq ""} continue
    if {![regexp {^(\S+) ([0-9.]+)$} $line -> name slew]} {
      error "unreadable line in $report: $line"
    }
    lappend pins [list $name $slew]
  }
  close $file
  return $pins
}
