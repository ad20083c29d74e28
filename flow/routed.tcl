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
