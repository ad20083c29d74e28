# HOLD MARGINS
# Hold slack read on global-route parasitics is not what extraction gives
# after detailed routing. On run 29 the extracted clock arrivals at FF came
# out 9 to 32 ps earlier than estimated, by leaf, and an endpoint's hold slack
# moved by -31 to +12 ps (5% of endpoints lost more than 6 ps). The largest
# losses were on input port registers (up to 25 ps) and SRAM input pins (up
# to 31 ps), so those get the widest margins. The margins are in ps at both
# corners, on top of the 8 ps hold uncertainty.
set hold_margins {port 30.0 macro 30.0 other 14.0}
set hold_setup_guard 10.0
set hold_stage_delay {fast 30.0 slow 65.0}
set hold_cells 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^hold_delay_([0-9]+)$} [$inst getName] -> index] && $index > $hold_cells} {
    set hold_cells $index
  }
}

proc delay_pin {pin stages} {
  set block [ord::get_db_block]
  set iterm [sta::sta_to_db_pin $pin]
  lassign [$iterm getAvgXY] found x y
  set feed [$iterm getNet]
  $iterm disconnect
  set master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_$::primary_vt]
  for {set stage 0} {$stage < $stages} {incr stage} {
    set index [incr ::hold_cells]
    set cell [odb::dbInst_create $block $master hold_delay_$index]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $feed
    set feed [odb::dbNet_create $block hold_delay_net_$index]
    [$cell findITerm Y] connect $feed
  }
  $iterm connect $feed
}

# Each endpoint short of its class's margin at either corner gets a chain of
# delay cells ahead of its pin, never longer than its setup slack at the slow
# corner allows, less the guard.
proc repair_hold_margins {round} {
  set macro_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ fakeram*"] -filter "direction == input"]
  set wanted [dict create]
  set pins [dict create]
  dict for {scene delay} $::hold_stage_delay {
    # Path ends last only until the next search, so each class is read out
    # before the next one is searched.
    foreach {class search} [list port [list -from [all_inputs]] macro [list -to $macro_pins] other {}] {
      set margin [dict get $::hold_margins $class]
      foreach end [find_timing_paths -path_delay min -scenes $scene -slack_max $margin -group_path_count 100000 -endpoint_path_count 1 {*}$search] {
        set name [get_full_name [$end pin]]
        set stages [expr {int(ceil(($margin - 1e12 * [$end slack]) / $delay))}]
        dict set pins $name [$end pin]
        if {![dict exists $wanted $name] || [dict get $wanted $name] < $stages} {
          dict set wanted $name $stages
        }
      }
    }
  }
  set plan {}
  set limited 0
  dict for {name stages} $wanted {
    set setup [find_timing_paths -path_delay max -scenes slow -to $name -group_path_count 1 -endpoint_path_count 1]
    if {[llength $setup]} {
      set room [expr {int(floor((1e12 * [[lindex $setup 0] slack] - $::hold_setup_guard) / [dict get $::hold_stage_delay slow]))}]
      if {$room < $stages} {
        set stages [expr {max(0, $room)}]
        incr limited
      }
    }
    if {$stages > 0} {
      lappend plan [list [dict get $pins $name] $stages]
    }
  }
  foreach entry $plan {
    delay_pin {*}$entry
  }
  puts "hold round $round: [llength $plan] endpoints delayed, $limited limited by setup, $::hold_cells delay cells"
  return [llength $plan]
}
