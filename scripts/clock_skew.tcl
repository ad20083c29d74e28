# Usage: INPUT=build/lieksa_rrm/cts/lieksa_rrm.odb openroad -no_init -no_splash -exit scripts/clock_skew.tcl   (CLOCKS=ideal: dry run, always fails)

# FLOW VARIABLES
# make exports these; a run by hand takes them from flow/config.mk.
set defaults [dict create FLOW_HOME /opt/orfs/flow LIB_DIR [file normalize build/lieksa_rrm/lib] \
  FLOW_DIR [file normalize flow] STAGE_DIR [file normalize build/checks/clock_skew] \
  INPUT build/lieksa_rrm/cts/lieksa_rrm.odb CLOCKS propagated]
dict for {name value} $defaults {
  if {![info exists ::env($name)]} {
    set ::env($name) $value
  }
}
set config [open flow/config.mk]
foreach line [split [read $config] \n] {
  if {[regexp {^export\s+(\w+)\s*=\s*(.*?)\s*$} $line -> name value] && ![info exists ::env($name)]} {
    while {[regexp {\$\((\w+)\)} $value -> inner]} {
      set value [string map [list "\$($inner)" $::env($inner)] $value]
    }
    set ::env($name) $value
  }
}
close $config

# The typical corner is not one of the flow's, so this session defines all three.
set corners {slow fast typical}
set ::env(FLOW_CORNERS) $corners
if {![file exists $::env(INPUT)]} {
  error "no database $::env(INPUT)"
}
file mkdir $::env(STAGE_DIR)

# DATABASE AND CONSTRAINTS
source $::env(FLOW_DIR)/setup.tcl
load_stage
read_constraints $::env(FLOW_DIR)/constraints/func.sdc

# Skew is the spread of one kind of arrival, so the early and late derates
# come off.
unset_timing_derate

if {$::env(CLOCKS) eq "propagated"} {
  set_propagated_clock [all_clocks]
} elseif {$::env(CLOCKS) ne "ideal"} {
  error "CLOCKS must be propagated or ideal, not $::env(CLOCKS)"
}

set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  set_via_resistances
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  # Extracted parasitics that stay in the session time the clock tree about
  # 150 ps earlier at SS than the same extraction written out and read back
  # for each corner, which is how the flow's final stage and sign-off time
  # it; so this script reads them back too.
  set spef $::env(STAGE_DIR)/clock_skew.spef
  write_spef $spef
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
  puts "parasitics: extracted from the routed wires"
} else {
  estimate_parasitics -placement
  puts "parasitics: estimated from placement"
}

if {[info exists ::env(CASE)]} {
  source $::env(CASE)
}

# SINKS
# Register and SRAM clock pins of the core clock; all_registers leaves out the
# clock gates, which are nodes of the tree.
sta::worst_slack_cmd max
set sinks [all_registers -clock clk -clock_pins]
set masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend masters [[$inst getMaster] getName]
  }
}
set macros 0
foreach pin $sinks {
  if {[get_property [get_cells -of_objects $pin] ref_name] in $masters} {
    incr macros
  }
}
if {[llength $sinks] < 1000 || $macros != 11} {
  error "expected the core's registers and 11 SRAMs on clk, found [llength $sinks] sinks with $macros SRAMs"
}
puts "clk sinks: [llength $sinks], $macros of them SRAM clock pins; clocks $::env(CLOCKS)"

# LATEST MINUS EARLIEST
# The rising clk edge at each sink, early and late, in each corner. The spread
# is the latest late arrival less the earliest early one, as in
# report_clock_latency.
proc arrivals {pin side} {
  set found {}
  set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ (\S+) \S+ clk \^ \(clock (?:prop|ideal)\)} [$path tag] -> corner]} {
      set time [expr {[$path arrival] * 1e12}]
      if {![dict exists $found $corner] || ($side eq "max" ? $time > [dict get $found $corner] : $time < [dict get $found $corner])} {
        dict set found $corner $time
      }
    }
  }
  $paths finish
  return $found
}

foreach corner $corners {
  set earliest($corner) {}
  set latest($corner) {}
}
foreach pin $sinks {
  set early [arrivals $pin min]
  set late [arrivals $pin max]
  foreach corner $corners {
    if {![dict exists $early $corner] || ![dict exists $late $corner]} {
      error "no rising clk arrival at [get_full_name $pin] in corner $corner"
    }
    if {$earliest($corner) eq "" || [dict get $early $corner] < [lindex $earliest($corner) 0]} {
      set earliest($corner) [list [dict get $early $corner] [get_full_name $pin]]
    }
    if {$latest($corner) eq "" || [dict get $late $corner] > [lindex $latest($corner) 0]} {
      set latest($corner) [list [dict get $late $corner] [get_full_name $pin]]
    }
  }
}

set worst 0.0
foreach corner $corners {
  set skew [expr {[lindex $latest($corner) 0] - [lindex $earliest($corner) 0]}]
  set worst [expr {max($worst, $skew)}]
  puts [format "%-8s skew %7.1f ps: earliest %7.1f ps at %s, latest %7.1f ps at %s" $corner $skew \
    [lindex $earliest($corner) 0] [lindex $earliest($corner) 1] [lindex $latest($corner) 0] [lindex $latest($corner) 1]]
}

# OPENSTA'S OWN FIGURES
# report_clock_skew -clocks fails in this OpenSTA, so every clock is reported.
foreach corner $corners {
  puts "== report_clock_skew -setup, $corner"
  report_clock_skew -setup -scenes $corner
  puts "== report_clock_latency clk, $corner"
  report_clock_latency -clocks clk -scenes $corner
}

# VERDICT
# The specification's limit for the core domain.
set limit 80.0
puts [format "skew_ps %.1f" $worst]
if {$worst > $limit} {
  puts [format "FAIL clock_skew: %.1f ps above %.0f ps" $worst $limit]
}
if {$::env(CLOCKS) eq "ideal"} {
  puts "FAIL clock_skew: ideal clocks, so this run only shows that the script works and measures no skew"
}
if {$worst > $limit || $::env(CLOCKS) eq "ideal"} {
  exit 1
}
puts [format "PASS clock_skew: %.1f ps within %.0f ps at %s" $worst $limit [join $corners ", "]]
