source $::env(FLOW_DIR)/setup.tcl
load_stage
set block [ord::get_db_block]

set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
set core [$block getCoreArea]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]

# Pins go on the edge's own tracks, evenly spread between two points.
proc spread_pins {names edge from to} {
  if {$edge in {left right}} {
    set layer $::env(PIN_LAYER_H)
    set pitch 0.048
    set size {0.5 0.024}
  } else {
    set layer $::env(PIN_LAYER_V)
    set pitch 0.048
    set size {0.024 0.5}
  }
  set die [[ord::get_db_block] getDieArea]
  set step [expr {($to - $from) / max(1, [llength $names])}]
  set position [expr {$from + $step / 2}]
  foreach name $names {
    set track [expr {round(($position - 0.012) / $pitch) * $pitch + 0.012}]
    switch $edge {
      left   { set location [list 0 $track] }
      right  { set location [list [ord::dbu_to_microns [$die xMax]] $track] }
      bottom { set location [list $track 0] }
      top    { set location [list $track [ord::dbu_to_microns [$die yMax]]] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

proc half_bus {names half} {
  set count [expr {[llength $names] / 2}]
  if {$half} {
    return [lrange $names $count end]
  }
  return [lrange $names 0 [expr {$count - 1}]]
}

# WEST AND EAST
# Data buses take the full edge, with the control and sideband ports in the
# middle, nearest to the valid, ready and skid logic that they fan out to.
set intake_data [ports_like in_data*]
set intake_control [ports_like in_valid in_ready in_last in_seq* in_die* in_pass in_tag* in_offset*]
spread_pins [concat [half_bus $intake_data 0] $intake_control [half_bus $intake_data 1]] left $core_bottom $core_top

set release_data [ports_like rel_tdata*]
set release_control [ports_like rel_tvalid rel_tready rel_tlast rel_tuser* cred_*]
spread_pins [concat [half_bus $release_data 0] $release_control [half_bus $release_data 1]] right $core_bottom $core_top

# NORTH
# The sequencer port spans the middle of the north edge, over the scheduler.
lassign [channel_mouths] mouth_a mouth_b
set sequencer [concat [ports_like chn_die_ready*] [ports_like chn_issue*]]
spread_pins $sequencer top $mouth_a $mouth_b

# SOUTH
# The ring and the scan enable leave in the south-west corner of the intake
# region, the scan chains in the south-east corner of the release region.
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_256x256"} {
    lappend banks [ord::dbu_to_microns [[$inst getBBox] xMin]] [ord::dbu_to_microns [[$inst getBBox] xMax]]
  }
}
set banks_west [tcl::mathfunc::min {*}$banks]
set banks_east [tcl::mathfunc::max {*}$banks]
spread_pins [concat [ports_like ring_*] [ports_like scan_en]] bottom 4 [expr {$banks_west - 4}]
spread_pins [ports_like scan_in* scan_out*] bottom [expr {$banks_east + 4}] [expr {$die_width - 4}]

# CLOCK AND RESET
# clk and rst_n enter at the south mouth of a bank channel, where the root
# buffers have rows. The placement stage moves them to the channel nearer the
# clock sinks; channel A is the start.
place_root_pins $mouth_a

set unplaced {}
foreach bterm [$block getBTerms] {
  set pins [$bterm getBPins]
  if {![llength $pins] || [[lindex $pins 0] getPlacementStatus] ni {PLACED FIRM FIXED LOCKED COVER}} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "ports without a place: $unplaced"
}

save_stage
