set ::env(FLOW_CORNERS) {slow fast typical}
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/routed.tcl
load_stage
set block [ord::get_db_block]
extract_routed

# NETS NEAR THE SLEW LIMIT
# A net with many loads in a small area can still have far pins over the
# 320 ps limit once routed, because M2 and M3 carry it and their resistance
# sets the slew. Sign-off's figure at FF lies above SS and TT on such nets,
# and a few ps from this extraction's, so nets are split from 95% of the
# limit at any corner.
set_max_transition 304 [current_design]
set flagged [dict create]
foreach scene $::env(FLOW_CORNERS) {
  foreach name [slew_violators $scene] {
    set iterm [report_iterm $name]
    if {$iterm eq "NULL"} {
      error "slew report names an unknown pin $name"
    }
    set net [$iterm getNet]
    if {[$net getSigType] eq "CLOCK" || [$iterm isOutputSignal]} continue
    dict lappend flagged $net $iterm
  }
}
puts "[dict size $flagged] nets with loads over 304 ps"

proc iterm_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

# NETS WITH ROUTER MARKERS
# A marker that the detailed router left (run 31: one M2 spacing marker
# between a wire and an SRAM's obstruction at its pin face) is cleared by
# routing that net again here.
set marked {}
set report [open [file dirname $::env(INPUT)]/drc.rpt]
foreach line [split [read $report] \n] {
  if {![regexp {^\s*srcs:} $line]} continue
  set found 0
  foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "router marker names an unknown net $name"
    }
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[lsearch -exact $marked $net] < 0} {
      lappend marked $net
    }
    set found 1
  }
  if {!$found} {
    error "router marker with no signal net to route again: $line"
  }
}
close $report
puts "[llength $marked] nets with router markers"

# CLOCK PINS OVER THE SLEW LIMIT
# The tree builder can leave a lone register, such as a spare flop, on a
# branch net far from its buffer (run 31: spare_b1_flop 56 um from
# clkbuf_5_20__f_clk_regs, 65.7 ps at TT against 60). Each register clock pin
# over 57 ps at TT moves to the nearest leaf net of the same clock root whose
# buffer is within 20 um and which has at most 24 sinks, so that only the two
# clock nets are routed again. Where there is none, the pin gets a leaf
# buffer of its own beside it, fed by its old net.
proc clock_root_net {net} {
  for {set depth 0} {$depth < 100} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
  error "clock net [$net getName] has no root within 100 buffers"
}
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver NULL
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      incr sinks
    }
  }
  if {$driver ne "NULL" && $sinks > 0 && $sinks <= 24 && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    lappend leaves [list $net $driver [clock_root_net $net]]
  }
}
set clock_moves {}
foreach entry [typical_clock_slews $stage_dir/renamed.odb $stage_dir/clock_slew.rpt] {
  lassign $entry name slew
  set iterm [report_iterm $name]
  if {$iterm eq "NULL"} {
    error "clock slew report names an unknown pin $name"
  }
  set root [clock_root_net [$iterm getNet]]
  lassign [iterm_xy $iterm] x y
  set best ""
  foreach leaf $leaves {
    lassign $leaf net driver leaf_root
    if {$leaf_root ne $root || $net eq [$iterm getNet]} continue
    lassign [iterm_xy $driver] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$distance <= 20 * [$block getDbUnitsPerMicron] && ($best eq "" || $distance < $best_distance)} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    lappend clock_moves [list $iterm NULL]
    puts [format "%s: %.1f ps at TT, no leaf of its clock within 20 um, a leaf buffer of its own" $name $slew]
    continue
  }
  lappend clock_moves [list $iterm $best]
  puts [format "%s: %.1f ps at TT, moves from %s to %s, %.1f um from its buffer" $name $slew \
    [[$iterm getNet] getName] [$best getName] [ord::dbu_to_microns $best_distance]]
}

set dbu [$block getDbUnitsPerMicron]
set changed_nets $marked
set buffers {}
if {[llength $changed_nets] > 0 || [dict size $flagged] > 0 || [llength $clock_moves] > 0} {
  remove_fillers
  global_route -start_incremental
}
set sink_buffers 0
foreach move $clock_moves {
  lassign $move iterm leaf
  set feed [$iterm getNet]
  if {$leaf eq "NULL"} {
    set index [incr sink_buffers]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_$primary_vt] clock_sink_buffer_$index]
    set leaf [odb::dbNet_create $block clock_sink_$index]
    $leaf setSigType CLOCK
    lassign [iterm_xy $iterm] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $leaf
    lappend buffers $buffer
  }
  lappend changed_nets $feed $leaf
  $iterm disconnect
  $iterm connect $leaf
}

# SPLIT
# The loads farther from the driver than the median, and every flagged one,
# move to a new buffer of the driver's type at their centre.
set index 0
dict for {net pins} $flagged {
  set driver NULL
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {$driver eq "NULL"} {
    error "net [$net getName] has no driving cell"
  }
  lassign [iterm_xy $driver] dx dy
  set ranked {}
  foreach iterm $loads {
    lassign [iterm_xy $iterm] x y
    lappend ranked [list $iterm [expr {abs($x - $dx) + abs($y - $dy)}]]
  }
  set ranked [lsort -real -index 1 $ranked]
  set far [lmap entry [lrange $ranked [expr {[llength $ranked] / 2}] end] {lindex $entry 0}]
  foreach iterm $pins {
    if {[lsearch -exact $far $iterm] < 0} {
      lappend far $iterm
    }
  }
  set sx 0
  set sy 0
  set names {}
  foreach iterm $far {
    lassign [iterm_xy $iterm] x y
    incr sx $x
    incr sy $y
    lappend names [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }
  set count [llength $far]
  set master [[$driver getInst] getMaster]
  if {![string match BUF* [$master getName]]} {
    set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_$primary_vt]
  }
  set location [list [expr {$sx / $count / double($dbu)}] [expr {$sy / $count / double($dbu)}]]
  insert_buffer -buffer_cell [$master getName] -load_pins $names -location $location \
    -buffer_name slew_buffer_$index -net_name slew_net_$index
  # insert_buffer appends a number to both names, so the new buffer is
  # found as the driver of a moved load.
  set new_net [[lindex $far 0] getNet]
  set buffer [net_driver_inst [lindex $far 0]]
  puts [format "%s: %d of %d loads to %s (%s) at %.2f %.2f" [$net getName] $count [llength $loads] \
    [$buffer getName] [$master getName] {*}$location]
  lappend changed_nets $net $new_net
  lappend buffers $buffer
  incr index
}

if {[llength $buffers] > 0} {
  # LEGALISATION
  # Every other cell is locked, so that only the new buffers move.
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $buffers $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
}

if {[llength $changed_nets] > 0} {
  # ROUTING
  foreach net $changed_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental

  # An ECO route can stop on a pin that it finds no access point for
  # (DRT-1231), on a net that was not touched (run 31: the SI pin of
  # u_holding.bank_rd_data[507] in the second iteration). That net's wires
  # go too, and the route starts again, at most three times.
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $stage_dir/drc.rpt -verbose 1} message]
    set log [utl::teeStringEnd]
    if {!$failed} break
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $log]
    if {$attempt >= 3 || ![llength $pins]} {
      error "detailed route: $message"
    }
    foreach {match name} $pins {
      set iterm [report_iterm $name]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "detailed route: no net on pin $name"
      }
      set wire [[$iterm getNet] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      puts "detailed route attempt $attempt: no access point on $name, net [[$iterm getNet] getName] routed again"
    }
  }
  set report [open $stage_dir/drc.rpt]
  set markers [regexp -all -line {^\s*violation type} [read $report]]
  close $report
  puts "drc_markers $markers"

  # FILL
  set fillers {}
  foreach vt $::env(VT_LIST) {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
      lappend fillers ${cell}_ASAP7_75t_[string map {VT ""} $vt]
    }
  }
  filler_placement $fillers
  global_connect
  check_placement
}
save_stage
