set block [ord::get_db_block]

# SYNCHRONIZER PAIRS
# A synchronizer's first stage must feed its second stage and nothing else,
# so the second stage always follows it on the chain. The path between them
# holds the output inverter and the reset gate.
proc next_register {inst} {
  set net [[$inst findITerm QN] getNet]
  for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      break
    }
    set load [lindex $loads 0]
    set master [[[$load getInst] getMaster] getName]
    if {[string match SDFH* $master] && [[$load getMTerm] getName] eq "D"} {
      return [$load getInst]
    }
    if {[string match SDFH* $master] || [[[$load getInst] getMaster] isBlock]} {
      break
    }
    set net "NULL"
    foreach output [[$load getInst] getITerms] {
      if {[$output isOutputSignal]} {
        set net [$output getNet]
      }
    }
  }
  error "synchronizer stage [$inst getName] feeds no single register"
}
set follower [dict create]
foreach cell [get_cells -hierarchical *_sync.meta*] {
  set first [sta::sta_to_db_inst $cell]
  dict set follower $first [next_register $first]
}

# CHAIN REGIONS
# The clk registers are cut into 15 strips of equal count from west to east,
# chain 0 westmost; the ring_clk registers form chain 15. Second stages of
# synchronizers join the chain of their first stage.
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set core_flops {}
foreach cell [all_registers -clock clk -cells] {
  set inst [sta::sta_to_db_inst $cell]
  if {[string match SDFH* [[$inst getMaster] getName]] && $inst ni [dict values $follower]} {
    lappend core_flops [list $inst {*}[centre $inst]]
  }
}
set ring_flops {}
foreach cell [all_registers -clock ring_clk -cells] {
  set inst [sta::sta_to_db_inst $cell]
  if {[string match SDFH* [[$inst getMaster] getName]] && $inst ni [dict values $follower]} {
    lappend ring_flops [list $inst {*}[centre $inst]]
  }
}
set core_chains 15
set core_flops [lsort -integer -index 1 $core_flops]
set per_chain [expr {double([llength $core_flops]) / $core_chains}]
set regions {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {round($chain * $per_chain)}]
  set last [expr {round(($chain + 1) * $per_chain) - 1}]
  lappend regions [lrange $core_flops $first $last]
}
lappend regions $ring_flops

# STITCH ORDER
# Greedy nearest neighbour over 10 um bins.
proc nearest_tour {flops start_x start_y followers} {
  set bin [ord::microns_to_dbu 10]
  set bins [dict create]
  set pending 0
  foreach flop $flops {
    lassign $flop inst x y
    dict lappend bins "[expr {$x / $bin}] [expr {$y / $bin}]" $flop
    incr pending
  }
  set order {}
  set x $start_x
  set y $start_y
  while {$pending > 0} {
    set best ""
    set best_distance 0
    set bx [expr {$x / $bin}]
    set by [expr {$y / $bin}]
    for {set ring 0} {$best eq "" || $ring <= $found_ring + 1} {incr ring} {
      for {set i [expr {$bx - $ring}]} {$i <= $bx + $ring} {incr i} {
        for {set j [expr {$by - $ring}]} {$j <= $by + $ring} {incr j} {
          if {max(abs($i - $bx), abs($j - $by)) != $ring || ![dict exists $bins "$i $j"]} continue
          foreach flop [dict get $bins "$i $j"] {
            set distance [expr {abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y)}]
            if {$best eq "" || $distance < $best_distance} {
              set best $flop
              set best_distance $distance
              set best_bin "$i $j"
              set found_ring $ring
            }
          }
        }
      }
    }
    set members [dict get $bins $best_bin]
    set members [lreplace $members [lsearch -exact $members $best] [lsearch -exact $members $best]]
    if {[llength $members]} {
      dict set bins $best_bin $members
    } else {
      dict unset bins $best_bin
    }
    incr pending -1
    lassign $best inst x y
    lappend order $inst
    if {[dict exists $followers $inst]} {
      lappend order [dict get $followers $inst]
    }
  }
  return $order
}


# LEAF ORDER
# A shift path runs from QN straight to SI, so a hop between two clock leaves
# misses hold by their skew. Each chain takes its registers one clock leaf at
# a time, the leaves in nearest-neighbour order from scan_in.
proc leaf_tour {flops start_x start_y followers} {
  set leaves [dict create]
  foreach flop $flops {
    dict lappend leaves [[[lindex $flop 0] findITerm CLK] getNet] $flop
  }
  set centres [dict create]
  dict for {net members} $leaves {
    set sum_x 0
    set sum_y 0
    foreach flop $members {
      incr sum_x [lindex $flop 1]
      incr sum_y [lindex $flop 2]
    }
    dict set centres $net [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
  }
  set order {}
  set x $start_x
  set y $start_y
  while {[dict size $centres]} {
    set best ""
    dict for {net centre} $centres {
      set distance [expr {abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    lappend order {*}[nearest_tour [dict get $leaves $best] $x $y $followers]
    dict unset centres $best
    lassign [centre [lindex $order end]] x y
  }
  return $order
}

# STITCHING
# SI takes the previous flop's QN, so every chain inverts at each flop.
# Each scan port gets its own buffer at the pin; the scan_out tie goes.
set primary_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_$primary_vt]
proc pin_centre {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set core [[ord::get_db_block] getCoreArea]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {max([$box yMin], [$core yMin])}]
}
proc port_buffer {name location} {
  set inst [odb::dbInst_create [ord::get_db_block] $::primary_buffer $name]
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  return $inst
}

# SCAN PORT REPEATERS
# A chain's scan-in and scan-out buffers stand at their pins, and the chain's
# first or last register can lie far from them: on run 22, chain 5's first
# register was 153 um from the scan_in[5] buffer, and the first SI pin read
# 329.5 ps of slew at SS once routed, against 320. A connection between a
# scan port buffer and its register that is longer than 60 um gets BUFx4
# repeaters at even steps on the straight line between its ends; the
# legalisation after the stitching moves any that land on a macro.
set repeater_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_$primary_vt]
set repeater_step [expr {60 * [$block getDbUnitsPerMicron]}]
set repeaters 0
proc repeat_connection {feed load from to} {
  lassign $from x0 y0
  lassign $to x1 y1
  set count [expr {int(ceil(double(abs($x1 - $x0) + abs($y1 - $y0)) / $::repeater_step)) - 1}]
  if {$count < 1} {
    return
  }
  $load disconnect
  for {set step 1} {$step <= $count} {incr step} {
    set index [incr ::repeaters]
    set buffer [odb::dbInst_create [ord::get_db_block] $::repeater_master scan_repeater_$index]
    $buffer setLocation [expr {$x0 + ($x1 - $x0) * $step / ($count + 1)}] [expr {$y0 + ($y1 - $y0) * $step / ($count + 1)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $feed
    set feed [odb::dbNet_create [ord::get_db_block] scan_repeater_net_$index]
    [$buffer findITerm Y] connect $feed
  }
  $load connect $feed
}

proc iterm_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list $x $y]
}

set chain_file [open $::env(STAGE_DIR)/chains.txt w]
for {set chain 0} {$chain <= $core_chains} {incr chain} {
  set clock [expr {$chain < $core_chains ? "clk" : "ring_clk"}]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set start [pin_centre $scan_in]

  set followers [dict create]
  dict for {first second} $follower {
    foreach flop [lindex $regions $chain] {
      if {[lindex $flop 0] eq $first} {
        dict set followers $first $second
      }
    }
  }
  set order [leaf_tour [lindex $regions $chain] {*}$start $followers]

  set in_buffer [port_buffer "scan_in_buffer_$chain" $start]
  [$in_buffer findITerm A] connect [$scan_in getNet]
  set previous [odb::dbNet_create $block "scan_in_buffered_$chain"]
  [$in_buffer findITerm Y] connect $previous
  set position 0
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set qn [$inst findITerm QN]
    if {[$qn getNet] eq "NULL"} {
      $qn connect [odb::dbNet_create $block "scan_chain_${chain}_$position"]
    }
    set previous [$qn getNet]
    incr position
  }

  set out_net [$scan_out getNet]
  foreach iterm [$out_net getITerms] {
    if {[string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
      odb::dbInst_destroy [$iterm getInst]
    }
  }
  set out_buffer [port_buffer "scan_out_buffer_$chain" [pin_centre $scan_out]]
  [$out_buffer findITerm A] connect $previous
  [$out_buffer findITerm Y] connect $out_net

  set first_si [[lindex $order 0] findITerm SI]
  repeat_connection [$first_si getNet] $first_si $start [iterm_xy $first_si]
  set last_qn [[lindex $order end] findITerm QN]
  repeat_connection $previous [$out_buffer findITerm A] [iterm_xy $last_qn] [pin_centre $scan_out]

  puts $chain_file "chain $chain $clock [$scan_in getName] [$scan_out getName] [llength $order]"
  foreach inst $order {
    puts $chain_file "#   [$inst getName]"
  }
}
close $chain_file
puts "$repeaters scan port repeaters"
