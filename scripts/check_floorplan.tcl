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
# growth still to come (scan, clock tree, hold buffers) below the target. The
# routed design must be at the target within one point: the outline is fixed
# by the die-area goal, which was derived from 53% within one point, so the
# spare cells and hold buffers added later raise utilization in place.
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
set routed [expr {[[$block findNet clk] getWire] ne "NULL"}]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * $area / $core_area}]
set target [expr {100.0 * $::env(TARGET_UTIL)}]
set aspect [expr {double([$core dx]) / [$core dy]}]
if {$routed} {
  result utilization [expr {abs($utilization - $target) <= 1.0}] \
    [format "%.2f%% of a %.1f x %.1f um core (aspect %.2f) when routed, cells %.0f um2, macros %.0f um2; target %.0f%% within one point" \
      $utilization [um [$core dx]] [um [$core dy]] $aspect [expr {$area - $macro_area}] $macro_area $target]
} else {
  result utilization [expr {$utilization <= $target}] \
    [format "%.1f%% of a %.1f x %.1f um core (aspect %.2f), cells %.0f um2, macros %.0f um2; target %.0f%% when routed" \
      $utilization [um [$core dx]] [um [$core dy]] $aspect [expr {$area - $macro_area}] $macro_area $target]
}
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

# SPARE CELLS
# The clusters of the placement stage's plan, each with its full mix, inside
# its region and near its planned centre, every input on a tie cell of the
# cluster and every gate output open. No logic cell may lie farther than the
# reach from a cluster's centre.
set plan_file $::env(SPARE_PLAN)
set plan [dict create]
set planned_cells -1
if {![file exists $plan_file]} {
  result spare_clusters 0 "no spare plan $plan_file"
} else {
  set file [open $plan_file]
  foreach line [split [string trim [read $file]] \n] {
    if {[regexp {^cluster (\S+) ([a-z]) ([0-9.]+) ([0-9.]+)$} $line -> name region x y]} {
      dict set plan $name [list $region [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]]
    } elseif {[regexp {^spare_cells ([0-9]+)$} $line -> planned_cells]} {
    } elseif {![regexp {^(spare_clusters|spare_share_pct|farthest_logic_um) } $line]} {
      error "unparsed line in $plan_file: $line"
    }
  }
  close $file
}

set spare_mix {
  tie_lvt TIELOx1_ASAP7_75t_L tie_rvt TIELOx1_ASAP7_75t_R
  nand2_lvt NAND2x1_ASAP7_75t_L nand2_rvt NAND2x1_ASAP7_75t_R nor2_lvt NOR2x1_ASAP7_75t_L nor2_rvt NOR2x1_ASAP7_75t_R
  and2_lvt AND2x2_ASAP7_75t_L and2_rvt AND2x2_ASAP7_75t_R or2_lvt OR2x2_ASAP7_75t_L or2_rvt OR2x2_ASAP7_75t_R
  xor2_lvt XOR2x2_ASAP7_75t_L xor2_rvt XOR2x2_ASAP7_75t_R aoi21_lvt AOI21x1_ASAP7_75t_L aoi21_rvt AOI21x1_ASAP7_75t_R
  oai21_lvt OAI21x1_ASAP7_75t_L oai21_rvt OAI21x1_ASAP7_75t_R inv1_rvt INVx1_ASAP7_75t_R inv4_lvt INVx4_ASAP7_75t_L
  buf2_rvt BUFx2_ASAP7_75t_R buf6_lvt BUFx6f_ASAP7_75t_L
}
set found [dict create]
set spare_count 0
foreach inst [$block getInsts] {
  if {[regexp {^spare_([a-z][0-9]+)_(.+)$} [$inst getName] -> cluster part]} {
    dict set found $cluster $part $inst
    incr spare_count
  }
}

# Regions as the placement stage draws them
set bank_edges {}
set bank_top [$core yMin]
foreach inst $banks {
  set box [$inst getBBox]
  lappend bank_edges [$box xMin] [$box xMax]
  set bank_top [expr {max($bank_top, [$box yMax])}]
}
set bank_edges [lsort -integer -unique $bank_edges]
set ring_region [$block findRegion ring_node]
if {[llength $bank_edges] == 7 && $ring_region ne "NULL"} {
  lassign $bank_edges bank0_west bank0_east bank1_west bank_middle bank2_east bank3_west bank3_east
  set ring_box [lindex [$ring_region getBoundaries] 0]
  set spare_regions [list \
    n [list [$core xMin] $bank_top [$core xMax] [$core yMax]] \
    r [list [$ring_box xMin] [$ring_box yMin] [$ring_box xMax] [$ring_box yMax]] \
    w [list [$core xMin] [$core yMin] $bank0_west $bank_top] \
    a [list $bank0_east [$core yMin] $bank1_west $bank_top] \
    b [list $bank2_east [$core yMin] $bank3_west $bank_top] \
    e [list $bank3_east [$core yMin] [$core xMax] $bank_top]]
} else {
  set spare_regions {}
}
proc inside {box x y} {
  lassign $box left bottom right top
  expr {$x >= $left && $x < $right && $y >= $bottom && $y < $top}
}
proc centre_of {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set incomplete {}
dict for {cluster entry} $plan {
  if {![dict exists $found $cluster]} {
    lappend incomplete "cluster $cluster is missing"
    continue
  }
  set parts [dict get $found $cluster]
  dict for {part master} $spare_mix {
    if {![dict exists $parts $part]} {
      lappend incomplete "spare_${cluster}_$part is missing"
    } elseif {[[[dict get $parts $part] getMaster] getName] ne $master} {
      lappend incomplete "spare_${cluster}_$part is [[[dict get $parts $part] getMaster] getName], not $master"
    }
  }
  if {![dict exists $parts flop] || ![regexp {^(DFFHQN|SDFH)x[0-9]_ASAP7_75t_(L|R|SL)$} [[[dict get $parts flop] getMaster] getName]]} {
    lappend incomplete "spare_${cluster}_flop is missing or not a flop"
  }
  if {[dict size $parts] != [dict size $spare_mix] + 1} {
    lappend incomplete "cluster $cluster holds [dict size $parts] cells, not [expr {[dict size $spare_mix] + 1}]"
  }
}
foreach cluster [dict keys $found] {
  if {![dict exists $plan $cluster]} {
    lappend incomplete "cluster $cluster is not in the plan"
  }
}
if {$planned_cells != $spare_count} {
  lappend incomplete "$spare_count spare cells, the plan has $planned_cells"
}
result spare_clusters [expr {[dict size $plan] && ![llength $incomplete]}] \
  "[dict size $found] clusters of [dict size $plan] planned, $spare_count spare cells[expr {[llength $incomplete] ? ": [join [lrange $incomplete 0 5] {; }]" : ""}]"

# Places: in the cluster's region, within 8 um of the planned centre
set moved {}
set spare_centres {}
dict for {cluster parts} $found {
  set sx 0
  set sy 0
  dict for {part inst} $parts {
    lassign [centre_of $inst] x y
    incr sx $x
    incr sy $y
    if {![dict exists $plan $cluster]} continue
    lassign [dict get $plan $cluster] region px py
    if {![dict exists $spare_regions $region] || ![inside [dict get $spare_regions $region] $x $y]} {
      lappend moved "[$inst getName] outside region $region"
    } elseif {hypot($x - $px, $y - $py) > [ord::microns_to_dbu 8]} {
      lappend moved [format "%s %.1f um from its cluster's centre" [$inst getName] [um [expr {int(hypot($x - $px, $y - $py))}]]]
    }
    if {[$inst getPlacementStatus] ne "FIRM"} {
      lappend moved "[$inst getName] is [$inst getPlacementStatus], not FIRM"
    }
  }
  lappend spare_centres [list [expr {$sx / [dict size $parts]}] [expr {$sy / [dict size $parts]}]]
}
result spare_places [expr {[llength $spare_regions] && [dict size $found] && ![llength $moved]}] \
  "[llength $moved] spare cells out of place[expr {[llength $moved] ? ": [join [lrange $moved 0 5] {; }]" : ", each within its region and 8 um of its cluster's planned centre"}]"

# Ties: every input on a tie of the cluster, every gate output open, the
# flop's clock on its region's clock
proc tie_of {net} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getName]
    }
  }
  return ""
}
set untied {}
dict for {cluster parts} $found {
  dict for {part inst} $parts {
    set master [[$inst getMaster] getName]
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      set net [$iterm getNet]
      if {[string match tie_* $part]} {
        if {[$iterm isOutputSignal]} {
          foreach load [$net getITerms] {
            if {[$load isInputSignal] && ![string match spare_${cluster}_* [[$load getInst] getName]]} {
              lappend untied "[$inst getName] drives [[$load getInst] getName]"
            }
          }
        }
      } elseif {$part eq "flop"} {
        if {$pin eq "D" && ![string match spare_${cluster}_tie_* [tie_of $net]]} {
          lappend untied "[$inst getName]/D is not tied"
        } elseif {$pin eq "CLK" && [clock_root $inst] ne [expr {[string match r* $cluster] ? "ring_clk" : "clk"}]} {
          lappend untied "[$inst getName] is not clocked by its region's clock"
        }
      } elseif {[$iterm isInputSignal] && ![string match spare_${cluster}_tie_* [tie_of $net]]} {
        lappend untied "[$inst getName]/$pin is not tied"
      } elseif {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] > 1} {
        lappend untied "[$inst getName]/$pin drives a load"
      }
    }
    if {$part ne "flop" && ![$inst isDoNotTouch]} {
      lappend untied "[$inst getName] is not dont_touch"
    }
  }
}
result spare_ties [expr {[dict size $found] && ![llength $untied]}] \
  "[llength $untied] faults[expr {[llength $untied] ? ": [join [lrange $untied 0 5] {; }]" : ", every spare input tied low within its cluster and every gate output open"}]"

# Reach and share
set reach [ord::microns_to_dbu $::env(SPARE_REACH)]
set worst 0
set worst_name ""
set logic 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  incr logic
  if {[string match spare_* [$inst getName]] || ![llength $spare_centres]} continue
  lassign [centre_of $inst] x y
  set nearest -1
  foreach centre $spare_centres {
    lassign $centre cx cy
    set distance [expr {hypot($x - $cx, $y - $cy)}]
    if {$nearest < 0 || $distance < $nearest} {
      set nearest $distance
    }
  }
  if {$nearest > $worst} {
    set worst $nearest
    set worst_name [$inst getName]
  }
}
result spare_reach [expr {[llength $spare_centres] && $worst <= $reach}] \
  [format "farthest logic cell %.1f um from a cluster's centre (%s), reach %s um" [um [expr {int($worst)}]] $worst_name $::env(SPARE_REACH)]
set share [expr {$logic ? 100.0 * $spare_count / $logic : 0}]
result spare_share [expr {$share >= 0.7 && $share <= 1.5}] \
  [format "%d spare cells, %.2f%% of %d placed cells (taps and fill aside); about 1%% wanted, 0.7 to 1.5%% accepted" $spare_count $share $logic]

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
