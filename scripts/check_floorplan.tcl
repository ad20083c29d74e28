read_db $::env(INPUT)
if {[info exists ::env(CASE)]} {
  source $::env(CASE)
}

set block [ord::get_db_block]
set results {}

proc result {rule ok message} {
  lappend ::results [list $rule [expr {$ok ? "PASS" : "FAIL"}] $message]
}

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

set core [$block getCoreArea]
set die [$block getDieArea]
set halo [ord::microns_to_dbu $::env(MACRO_HALO)]

set macros {}
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    if {[[$inst getMaster] getName] eq "fakeram7_256x256"} {
      lappend banks $inst
    }
  }
}

# UTILIZATION
# Cells, taps and macros over the core. The placed design must leave the
# growth still to come (scan, clock tree, hold buffers) below the target.
set area 0
set macro_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
  set cell [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set area [expr {$area + $cell}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $cell}]
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * $area / $core_area}]
set target [expr {100.0 * $::env(TARGET_UTIL)}]
set aspect [expr {double([$core dx]) / [$core dy]}]
result utilization [expr {$utilization <= $target}] \
  [format "%.1f%% of a %.1f x %.1f um core (aspect %.2f), cells %.0f um2, macros %.0f um2; target %.0f%% when routed" \
    $utilization [um [$core dx]] [um [$core dy]] $aspect [expr {$area - $macro_area}] $macro_area $target]
result aspect [expr {abs($aspect - $::env(CORE_ASPECT)) <= 0.15}] [format "%.2f against %.2f" $aspect $::env(CORE_ASPECT)]

# KEEP-OUTS
# No standard cell may sit within the halo of a macro, and macros touch only
# where they abut on purpose.
set intruders {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set keepout [$macro getBBox]
    if {[$box xMin] < [$keepout xMax] + $halo && [$box xMax] > [$keepout xMin] - $halo
        && [$box yMin] < [$keepout yMax] + $halo && [$box yMax] > [$keepout yMin] - $halo} {
      lappend intruders "[$inst getName] by [$macro getName]"
      break
    }
  }
}
result keepout [expr {![llength $intruders]}] \
  "[llength $intruders] cells inside a $::env(MACRO_HALO) um macro halo[expr {[llength $intruders] ? ": [lrange $intruders 0 4]" : ""}]"

# PIN-SIDE KEEP-OUTS
# In front of a macro's pin face, the edge nearest its signal pins, no cell
# may sit within MACRO_PIN_KEEPOUT of the edge.
proc pin_face {inst} {
  set box [$inst getBBox]
  set x 0
  set y 0
  set pins 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || ![llength [[$iterm getMTerm] getMPins]]} continue
    set pin [$iterm getBBox]
    set x [expr {$x + ([$pin xMin] + [$pin xMax]) / 2.0}]
    set y [expr {$y + ([$pin yMin] + [$pin yMax]) / 2.0}]
    incr pins
  }
  if {!$pins} {
    return none
  }
  set x [expr {$x / $pins}]
  set y [expr {$y / $pins}]
  set distances [list west [expr {$x - [$box xMin]}] east [expr {[$box xMax] - $x}] \
                   south [expr {$y - [$box yMin]}] north [expr {[$box yMax] - $y}]]
  return [lindex [lsort -real -stride 2 -index 1 $distances] 0]
}
set depth [ord::microns_to_dbu $::env(MACRO_PIN_KEEPOUT)]
set faces {}
set zones {}
foreach macro $macros {
  set box [$macro getBBox]
  set face [pin_face $macro]
  lappend faces "[$macro getName] $face"
  switch $face {
    west  { lappend zones [list $macro [expr {[$box xMin] - $depth}] [expr {[$box yMin] - $halo}] [$box xMin] [expr {[$box yMax] + $halo}]] }
    east  { lappend zones [list $macro [$box xMax] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $depth}] [expr {[$box yMax] + $halo}]] }
    south { lappend zones [list $macro [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $depth}] [expr {[$box xMax] + $halo}] [$box yMin]] }
    north { lappend zones [list $macro [expr {[$box xMin] - $halo}] [$box yMax] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $depth}]] }
  }
}
set crowding {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach zone $zones {
    lassign $zone macro left bottom right top
    if {[$box xMin] < $right && [$box xMax] > $left && [$box yMin] < $top && [$box yMax] > $bottom} {
      lappend crowding "[$inst getName] at the pins of [$macro getName]"
      break
    }
  }
}
result pin_keepout [expr {[llength $zones] == [llength $macros] && [llength $macros] && ![llength $crowding]}] \
  [format "%d of %d macros with a pin face, %d cells within %s um of it%s" [llength $zones] [llength $macros] \
    [llength $crowding] $::env(MACRO_PIN_KEEPOUT) [expr {[llength $crowding] ? ": [lrange $crowding 0 4]" : ""}]]

# MACROS
# Banks by the index in their names: four columns of two, flush with the
# south core edge, mirrored so that every column's pins face its channel.
set expected {0 MY 1 R0 2 MY 3 R0}
set columns {}
set wrong {}
foreach inst $banks {
  if {![regexp {bank[^0-9]*([0-9]+)} [$inst getName] -> index]} {
    lappend wrong "[$inst getName] has no bank index"
    continue
  }
  if {[$inst getOrient] ne [dict get $expected $index]} {
    lappend wrong "[$inst getName] is [$inst getOrient], not [dict get $expected $index]"
  }
  dict lappend columns $index [$inst getBBox]
}
result orientation [expr {![llength $wrong] && [llength $banks] == 8}] \
  "[llength $banks] bank SRAMs[expr {[llength $wrong] ? ": [join $wrong {; }]" : ", each column's pins face its channel"}]"

set stacked {}
dict for {index boxes} $columns {
  set lefts [lsort -unique [lmap box $boxes {$box xMin}]]
  set bottoms [lsort -integer [lmap box $boxes {$box yMin}]]
  if {[llength $boxes] != 2 || [llength $lefts] != 1} {
    lappend stacked "bank $index is not one column of two"
  } elseif {[lindex $bottoms 0] != [$core yMin]} {
    lappend stacked "bank $index is not flush with the south core edge"
  }
}
if {[dict size $columns] == 4} {
  set west_edges [lmap index {0 1 2 3} {[lindex [dict get $columns $index] 0] xMin}]
  set east_edges [lmap index {0 1 2 3} {[lindex [dict get $columns $index] 0] xMax}]
  if {[lindex $east_edges 1] != [lindex $west_edges 2]} {
    lappend stacked "banks 1 and 2 do not abut"
  }
  if {[lsort -integer $west_edges] ne $west_edges} {
    lappend stacked "banks are not in order from west to east"
  }
  set channel_a [expr {[um [lindex $west_edges 1]] - [um [lindex $east_edges 0]]}]
  set channel_b [expr {[um [lindex $west_edges 3]] - [um [lindex $east_edges 2]]}]
} else {
  set channel_a 0
  set channel_b 0
}
result columns [expr {![llength $stacked]}] \
  [expr {[llength $stacked] ? [join $stacked {; }] : [format "channel A %.1f um, channel B %.1f um" $channel_a $channel_b]}]

set strip_bottom [expr {[$core yMin] + 2 * [[[ord::get_db] findMaster fakeram7_256x256] getHeight]}]
set astray {}
foreach inst $macros {
  if {[[$inst getMaster] getName] eq "fakeram7_256x256"} continue
  set box [$inst getBBox]
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  if {[$box yMin] < $strip_bottom || [$box yMax] > [$core yMax]} {
    lappend astray "[$inst getName] outside the north strip"
  } elseif {[dict size $columns] == 4
            && ($centre < [lindex $east_edges 0] || $centre > [lindex $west_edges 3])} {
    lappend astray "[$inst getName] not between the channels"
  }
}
result north_macros [expr {![llength $astray]}] \
  [expr {[llength $astray] ? [join $astray {; }] : "slot table and descriptor SRAMs in the middle of the north strip"}]

# PIN SIDES
proc side_of {bterm} {
  set die [[ord::get_db_block] getDieArea]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  return inside
}
set sides {in_* west rel_* east cred_* east chn_* north ring_* south scan_* south clk south rst_n south}
set misplaced {}
set counted 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set want ""
  foreach {pattern side} $sides {
    if {[string match $pattern $name]} {
      set want $side
      break
    }
  }
  incr counted
  if {$want eq ""} {
    lappend misplaced "$name has no planned side"
  } elseif {![llength [$bterm getBPins]]} {
    lappend misplaced "$name has no pin"
  } elseif {[side_of $bterm] ne $want} {
    lappend misplaced "$name on [side_of $bterm], not $want"
  }
}
result pin_sides [expr {![llength $misplaced]}] \
  "$counted ports[expr {[llength $misplaced] ? ": [join [lrange $misplaced 0 9] {; }]" : " on their planned edges"}]"

# CLOCK AND RESET ENTRY
# Both at the south mouth of the channel nearer the clock sinks' centroid.
set sink_x 0.0
set sinks 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match DFF* $name] || [string match SDF* $name] || [string match ICG* $name] || [[$inst getMaster] isBlock]} {
    set sink_x [expr {$sink_x + [um [lindex [$inst getLocation] 0]]}]
    incr sinks
  }
}
if {$sinks && [dict size $columns] == 4} {
  set sink_x [expr {$sink_x / $sinks}]
  set mouths [list A [lindex $east_edges 0] [lindex $west_edges 1] B [lindex $east_edges 2] [lindex $west_edges 3]]
  set nearest ""
  foreach {channel west_edge east_edge} $mouths {
    set middle [um [expr {($west_edge + $east_edge) / 2}]]
    if {$nearest eq "" || abs($sink_x - $middle) < $distance} {
      set nearest $channel
      set distance [expr {abs($sink_x - $middle)}]
      set bounds [list $west_edge $east_edge]
    }
  }
  set entry_ok 1
  set where {}
  foreach name {clk rst_n} {
    set bterm [$block findBTerm $name]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend where [format "%s at %.1f" $name [um $x]]
    if {[side_of $bterm] ne "south" || $x < [lindex $bounds 0] || $x > [lindex $bounds 1]} {
      set entry_ok 0
    }
  }
  result clock_entry $entry_ok [format "%s; sink centroid x %.1f um, nearer mouth is channel %s" [join $where ", "] $sink_x $nearest]
} else {
  result clock_entry 0 "no clock sinks or bank columns to judge by"
}

# SEQUENCER REGISTERS
# Every chn_ port's register must sit within reach of its pin, because the
# port leaves only 350 ps inside the block.
proc is_register {inst} {
  set name [[$inst getMaster] getName]
  return [expr {[string match DFF* $name] || [string match SDF* $name]}]
}
# A port's registers are the flops within five cells of its pin: the port
# buffer, wire buffers, a reset or enable gate, an output inverter. Buffers
# and the hold repair's delay cells do not count.
proc port_registers {bterm} {
  set found {}
  set nets [list [$bterm getNet]]
  set forward [expr {[$bterm getIoType] eq "INPUT"}]
  for {set depth 0} {$depth < 6 && [llength $nets]} {incr depth} {
    set next {}
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {$forward != [$iterm isInputSignal]} continue
        if {[is_register $inst]} {
          lappend found $inst
          continue
        }
        set free [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
        foreach other [$inst getITerms] {
          if {[$other getNet] eq "NULL" || [$other getNet] eq $net} continue
          if {($forward && [$other isOutputSignal]) || (!$forward && [$other isInputSignal])} {
            if {$free} {
              lappend nets [$other getNet]
            } else {
              lappend next [$other getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  return [lsort -unique $found]
}
set reach [ord::microns_to_dbu $::env(CHN_PIN_REACH)]
set far {}
set missing {}
set worst 0
set ports 0
foreach bterm [$block getBTerms] {
  if {![string match chn_* [$bterm getName]]} continue
  incr ports
  set registers [port_registers $bterm]
  if {![llength $registers]} {
    lappend missing [$bterm getName]
    continue
  }
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  foreach inst $registers {
    set box [$inst getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - ([$pin xMin] + [$pin xMax]) / 2)
                        + abs(([$box yMin] + [$box yMax]) / 2 - ([$pin yMin] + [$pin yMax]) / 2)}]
    set worst [expr {max($worst, $distance)}]
    if {$distance > $reach} {
      lappend far [list [um $distance] [$bterm getName] [$inst getName]]
    }
  }
}
set far [lsort -real -decreasing -index 0 $far]
if {[llength $missing]} {
  result sequencer_registers 0 "no register within five cells of [join [lrange $missing 0 9] {, }]"
}
result sequencer_reach [expr {![llength $far]}] \
  [format "%d chn_ ports, farthest register %.1f um from its pin (reach %s um)%s" $ports [um $worst] $::env(CHN_PIN_REACH) \
    [expr {[llength $far] ? ", [llength $far] beyond: [join [lmap entry [lrange $far 0 5] {format {%s %.0f um (%s)} [lindex $entry 1] [lindex $entry 0] [lindex $entry 2]}] {; }]" : ""}]]

# ROUTING LAYERS
# The flow's signal layers are M2 to M7 and every pin is on them; supply
# straps reach M9. Routed wires are judged at sign-off.
set layers_ok [expr {$::env(MIN_ROUTING_LAYER) eq "M2" && $::env(MAX_ROUTING_LAYER) eq "M7"}]
set high {}
set top_signal [[[ord::get_db] getTech] findLayer $::env(MAX_ROUTING_LAYER)]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > [$top_signal getRoutingLevel]} {
        lappend high "pin [$bterm getName]"
      }
    }
  }
}
set supply_top ""
foreach swire [[$block findNet VDD] getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia]} {
      set layer [[$box getTechLayer] getName]
      if {$supply_top eq "" || [string compare $layer $supply_top] > 0} {
        set supply_top $layer
      }
    }
  }
}
result routing_layers [expr {$layers_ok && ![llength $high] && $supply_top eq "M9"}] \
  "signals $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), supply straps up to $supply_top[expr {[llength $high] ? ", above M7: [lrange $high 0 4]" : ""}]"

# SCAN CHAINS
# Each chain is followed from its scan_in port through buffers and delay
# cells to an SI pin, then from that flop's QN to the next SI, until it
# reaches its scan_out port. Every scan flop must lie on exactly one chain,
# chains 0 to 14 on clk and chain 15 on ring_clk.
proc through_buffers {net} {
  set found {}
  set nets [list $net]
  set seen [dict create]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[regexp {^(BUF|HB)} $master]} {
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $found
}
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 100} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
    set net [[$driver findITerm $input] getNet]
  }
  return ""
}
set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lappend scan_flops $inst
  }
}
if {![llength $scan_flops]} {
  lappend results [list scan_chains SKIP "no scan flops yet: the chains are stitched after the clock tree"]
} else {
  set on_chain [dict create]
  set problems {}
  set lengths {}
  for {set chain 0} {$chain < 16} {incr chain} {
    set clock [expr {$chain < 15 ? "clk" : "ring_clk"}]
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    while 1 {
      set next [through_buffers $net]
      if {[llength $next] != 1} {
        lappend problems "chain $chain splits or ends after $length flops ([llength $next] scan loads)"
        break
      }
      lassign [lindex $next 0] kind object
      if {$kind eq "port"} {
        if {$object ne "scan_out\[$chain\]"} {
          lappend problems "chain $chain ends on $object"
        }
        break
      }
      if {[dict exists $on_chain $object]} {
        lappend problems "chain $chain meets [$object getName] a second time"
        break
      }
      dict set on_chain $object $chain
      incr length
      if {[clock_root $object] ne $clock} {
        lappend problems "chain $chain holds [$object getName], which is not clocked by $clock"
      }
      set net [[$object findITerm QN] getNet]
    }
    lappend lengths $length
  }
  set off_chain [expr {[llength $scan_flops] - [dict size $on_chain]}]
  if {$off_chain} {
    lappend problems "$off_chain scan flops on no chain"
  }
  result scan_chains [expr {![llength $problems]}] \
    "[llength $scan_flops] scan flops, chain lengths [join $lengths {, }][expr {[llength $problems] ? "; [join [lrange $problems 0 3] {; }]" : ""}]"
}

# VERDICT
set failed 0
foreach entry $results {
  lassign $entry rule verdict message
  puts [format "%-4s %-16s %s" $verdict $rule $message]
  if {$verdict eq "FAIL"} {
    incr failed
  }
}
set passed [llength [lsearch -all -index 1 $results PASS]]
puts "floorplan: $passed passed, $failed failed"
if {$failed} {
  exit 1
}
