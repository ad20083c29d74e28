# Hold and clock slew are judged at TT as well, so the ECO times all three
# corners.
set ::env(FLOW_CORNERS) {slow fast typical}
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/routed.tcl
load_stage
set block [ord::get_db_block]
set scenes $::env(FLOW_CORNERS)

extract_routed

proc timing_summary {file} {
  set summary [open $file w]
  foreach scene $::scenes {
    foreach side {max min} {
      set wns [expr {1e12 * [sta::worst_slack_scene [sta::find_scene $scene] $side]}]
      set tns [expr {1e12 * [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] $side]}]
      puts $summary [format "%s_%s_wns_ps %.1f\n%s_%s_tns_ps %.1f" $scene $side $wns $scene $side $tns]
    }
    utl::teeStringBegin
    report_check_types -max_slew -violators -scenes $scene
    puts $summary "${scene}_slew_misses [regexp -all -line {\(VIOLATED\)$} [utl::teeStringEnd]]"
  }
  close $summary
  puts [exec cat $file]
}
timing_summary $stage_dir/timing_before.rpt

# THRESHOLD VOLTAGE SWAPS
# Every edit here keeps the cell's footprint and pins, so no wire, fill cell
# or parasitic changes and the routed database stays as it is. Vt steps run
# SLVT, LVT, RVT from fast to slow.
set vt_order {SL L R}
set swaps [open $stage_dir/swaps.rpt w]
proc vt_step {inst step reason} {
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> base vt]} {
    return 0
  }
  set index [expr {[lsearch $::vt_order $vt] + $step}]
  if {$index < 0 || $index >= [llength $::vt_order]} {
    return 0
  }
  set target [[ord::get_db] findMaster $base[lindex $::vt_order $index]]
  if {$target eq "NULL"} {
    return 0
  }
  $inst swapMaster $target
  puts $::swaps [format "%-50s %-28s %-28s %s" [$inst getName] $master [$target getName] $reason]
  return 1
}

proc setup_wns {} {
  return [expr {1e12 * [sta::worst_slack_scene [sta::find_scene slow] max]}]
}

# TARGETS
# Sign-off times the routed design with its own extraction and its own
# reading of the constraints. On run 37 its worst setup at SS was +0.76 ps,
# where this stage's worst over all endpoints was +1.1 ps, and its worst
# hold at FF +4.9 ps on the in_tag[13] and in_tag[7] pin registers, where
# this stage read every endpoint at +5.3 ps or more. So this stage aims 1 ps
# past each: setup +1 ps at SS, hold 6 ps against the goal of 5 ps.
set setup_target 1.0
set hold_target 6.0

# SETUP
# Paths at SS move to faster cells only. Each failing endpoint's worst path
# is taken from the endpoint back (the path lists its pins in that order),
# and each data cell on it takes the next faster flavour while that makes
# the endpoint's slack better, until it reaches the target. repair_timing -sequence
# vt_swap would do the same, but on this routed database its first swap
# crashed in the global router's callback (run 31).
proc endpoint_slack {pin} {
  return [expr {1e12 * [[lindex [find_timing_paths -path_delay max -scenes slow -to $pin -group_path_count 1] 0] slack]}]
}
# Path ends last only until the next search, so every path's cells are read
# out before the first swap.
set failing {}
foreach end [find_timing_paths -path_delay max -scenes slow -slack_max $setup_target -group_path_count 10000 -endpoint_path_count 1] {
  set cells {}
  foreach point [[$end path] pins] {
    set iterm [sta::sta_to_db_pin $point]
    if {$iterm eq "NULL" || ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    if {[[$iterm getNet] getSigType] ne "CLOCK" && [lsearch -exact $cells [$iterm getInst]] < 0} {
      lappend cells [$iterm getInst]
    }
  }
  lappend failing [list [$end pin] $cells]
}
set setup_swaps 0
foreach entry $failing {
  lassign $entry pin cells
  set slack [endpoint_slack $pin]
  foreach inst $cells {
    if {$slack >= $setup_target} break
    if {[[$inst getMaster] isBlock]} continue
    if {[vt_step $inst -1 [format "setup %.1f ps at %s" $slack [get_full_name $pin]]]} {
      set new_slack [endpoint_slack $pin]
      if {$new_slack <= $slack} {
        vt_step $inst 1 "undone: no gain"
      } else {
        set slack $new_slack
        incr setup_swaps
      }
    }
  }
}
puts [format "setup: %d swaps, worst setup at SS %.1f ps" $setup_swaps [setup_wns]]

# CLOCK SLEW
# The limit is 60 ps at TT. Leaf wires set most of a clock pin's slew, so TT
# reads only about a tenth below SS (run 18: 62.7 ps at TT, at most 70.8 ps
# at SS), and the TT slews come from a session of that corner alone. Every
# buffer that drives a clock pin over 57 ps there, and the buffer that feeds
# it, take the SLVT flavour of the same footprint, which has a stronger
# output.
set leaf_drivers [dict create]
foreach entry [typical_clock_slews $stage_dir/renamed.odb $stage_dir/clock_slew_before.rpt] {
  lassign $entry name slew
  set iterm [report_iterm $name]
  if {$iterm eq "NULL"} {
    error "clock slew report names an unknown pin $name"
  }
  set inst [net_driver_inst $iterm]
  if {$inst ne "NULL" && (![dict exists $leaf_drivers $inst] || [dict get $leaf_drivers $inst] < $slew)} {
    dict set leaf_drivers $inst $slew
  }
}
dict for {inst slew} $leaf_drivers {
  set reason [format "clock slew %.1f ps at TT" $slew]
  while {[vt_step $inst -1 $reason]} {}
  set input [$inst findITerm A]
  set feed [expr {$input eq "NULL" ? "NULL" : [net_driver_inst $input]}]
  if {$feed ne "NULL"} {
    while {[vt_step $feed -1 "feeds [$inst getName], $reason"]} {}
  }
}

# DATA SLEW
# Each net over the 320 ps limit at any corner gets a faster driver.
utl::teeStringBegin
report_check_types -max_slew -violators
set report [utl::teeStringEnd]
set slow_drivers [dict create]
foreach line [split $report \n] {
  if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)$} $line -> name]} {
    set iterm [report_iterm $name]
    if {$iterm eq "NULL"} {
      error "slew report names an unknown pin $name"
    }
    set inst [net_driver_inst $iterm]
    if {$inst ne "NULL"} {
      dict set slow_drivers $inst $name
    }
  }
}
dict for {inst name} $slow_drivers {
  vt_step $inst -1 "slew over the limit at $name"
}

# HOLD
# The hold repair before routing leaves margins for the extraction, and the
# steps below only take the last endpoints to the target, the
# specification's goal of 5 ps plus 1 ps, at every corner. An endpoint short
# of it takes slower cells on the last stages before it, up to three cells
# back, while setup at SS stays at the setup target or, where it was below,
# no worse than it was before this step.
set floor [expr {min($setup_target, [setup_wns])}]
set ends {}
foreach scene $scenes {
  foreach end [find_timing_paths -path_delay min -scenes $scene -slack_max $hold_target -group_path_count 100000 -endpoint_path_count 1] {
    lappend ends [list [$end pin] $scene]
  }
}
set fixed 0
foreach entry $ends {
  lassign $entry pin scene
  set iterm [sta::sta_to_db_pin $pin]
  for {set depth 0} {$depth < 3 && $iterm ne "NULL"} {incr depth} {
    set slack [expr {1e12 * [[lindex [find_timing_paths -path_delay min -scenes $scene -to $pin -group_path_count 1] 0] slack]}]
    if {$slack >= $hold_target} {
      incr fixed
      break
    }
    set inst [net_driver_inst $iterm]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} break
    while {$slack < $hold_target && [vt_step $inst 1 [format "hold %.1f ps at %s, %s" $slack $scene [get_full_name $pin]]]} {
      if {[setup_wns] < $floor} {
        vt_step $inst -1 "undone: setup"
        break
      }
      set slack [expr {1e12 * [[lindex [find_timing_paths -path_delay min -scenes $scene -to $pin -group_path_count 1] 0] slack]}]
    }
    set iterm NULL
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getNet] getSigType] ni {CLOCK POWER GROUND}} {
        set iterm $input
        break
      }
    }
  }
}
puts "hold: [llength $ends] endpoints short, $fixed met"

# HOLD AT THE CAPTURE CLOCK
# An input port reaches its pin register through two buffers, so once they
# are RVT the data side has no slower cell left, and the margin rests on how
# late the register's leaf is against the reference register of the port
# budgets (run 22: 25 pin registers of in_data, up to 40 ps later than the
# reference at FF). An endpoint still short gets the faster flavours on its
# leaf buffer, on each buffer above it that feeds that branch alone, and on
# the first buffer above those that feeds other branches too (at most four),
# so that its leaf is clocked earlier. A step stays only while setup
# at SS stays no worse than the floor, the worst hold slack over the corners
# gets no worse and their summed hold TNS improves.
# The state is the worst hold slack over the corners and, as a negative sum,
# how far the endpoints under the goal fall short of it.
proc hold_state {} {
  set wns $::hold_target
  set tns 0.0
  foreach scene $::scenes {
    foreach end [find_timing_paths -path_delay min -scenes $scene -slack_max $::hold_target -group_path_count 100000 -endpoint_path_count 1] {
      set slack [expr {1e12 * [$end slack]}]
      set wns [expr {min($wns, $slack)}]
      set tns [expr {$tns + $slack - $::hold_target}]
    }
  }
  return [list $wns $tns]
}

proc branch_buffers {inst} {
  set found {}
  set net NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      set net [$iterm getNet]
      break
    }
  }
  set shared 0
  while {$net ne "NULL" && [llength $found] < 4} {
    set driver NULL
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} break
    lappend found $driver
    if {$shared} break
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL"} break
    set loads 0
    foreach pin [$net getITerms] {
      if {[$pin isInputSignal]} {
        incr loads
      }
    }
    set shared [expr {$loads > 1}]
  }
  return $found
}

set short {}
foreach scene $scenes {
  foreach end [find_timing_paths -path_delay min -scenes $scene -slack_max $hold_target -group_path_count 100000 -endpoint_path_count 1] {
    lappend short [list [get_full_name [$end pin]] [$end pin] $scene [expr {1e12 * [$end slack]}]]
  }
}
set done [dict create]
set clock_steps 0
foreach entry [lsort -real -index 3 $short] {
  lassign $entry name pin scene slack
  set inst [[sta::sta_to_db_pin $pin] getInst]
  foreach buffer [branch_buffers $inst] {
    if {[dict exists $done $buffer]} continue
    dict set done $buffer 1
    lassign [hold_state] wns tns
    while {[vt_step $buffer -1 [format "capture clock of %s, hold %.1f ps at %s" $name $slack $scene]]} {
      lassign [hold_state] new_wns new_tns
      if {[setup_wns] < $floor || $new_wns < $wns - 0.05 || $new_tns <= $tns} {
        vt_step $buffer 1 "undone: [expr {[setup_wns] < $floor ? {setup} : {hold}}]"
        break
      }
      incr clock_steps
      set wns $new_wns
      set tns $new_tns
    }
  }
}
puts "hold at the capture clock: [llength $short] endpoints short, $clock_steps clock buffer steps kept"

# HOLD AT THE CAPTURE REGISTER
# A pin register still short once its leaf is SLVT takes a slower flavour
# itself. The SDFHx1 hold time at FF is about 3 ps shorter in RVT than in
# LVT, and its later clock-to-output only adds hold to its own fanout. The
# same conditions as for the clock steps decide whether a step stays.
set registers {}
foreach scene $scenes {
  foreach end [find_timing_paths -path_delay min -scenes $scene -slack_max $hold_target -group_path_count 100000 -endpoint_path_count 1] {
    set inst [[sta::sta_to_db_pin [$end pin]] getInst]
    if {![[$inst getMaster] isBlock] && [lsearch -exact $registers $inst] < 0} {
      lappend registers $inst [get_full_name [$end pin]] $scene [expr {1e12 * [$end slack]}]
    }
  }
}
set register_steps 0
foreach {inst name scene slack} $registers {
  lassign [hold_state] wns tns
  while {[vt_step $inst 1 [format "capture register of %s, hold %.1f ps at %s" $name $slack $scene]]} {
    lassign [hold_state] new_wns new_tns
    if {[setup_wns] < $floor || $new_wns < $wns - 0.05 || $new_tns <= $tns} {
      vt_step $inst -1 "undone: [expr {[setup_wns] < $floor ? {setup} : {hold}}]"
      break
    }
    incr register_steps
    set wns $new_wns
    set tns $new_tns
  }
}
close $swaps
puts "hold at the capture register: [expr {[llength $registers] / 4}] registers short, $register_steps steps kept"
foreach scene $scenes {
  foreach end [find_timing_paths -path_delay min -scenes $scene -slack_max $hold_target -group_path_count 100000 -endpoint_path_count 1] {
    puts [format "hold still short of %.0f ps at %s: %s %.1f ps" $hold_target $scene [get_full_name [$end pin]] [expr {1e12 * [$end slack]}]]
  }
}

timing_summary $stage_dir/timing_after.rpt
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -digits 1 > $stage_dir/worst_paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 -digits 1 >> $stage_dir/worst_paths.rpt

save_stage
set over [typical_clock_slews $stage_dir/$design.odb $stage_dir/clock_slew_after.rpt]
puts "clock pins over 57 ps at TT: [llength [dict keys $leaf_drivers]] drivers before, [llength $over] pins after"
