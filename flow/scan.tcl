source $::env(FLOW_DIR)/setup.tcl
load_stage
set block [ord::get_db_block]
set db [ord::get_db]
read_constraints $::env(FLOW_DIR)/constraints/func.sdc

# Shift paths are repaired with the functional ones, so scan_en is left free
# in the flow; the sign-off modes hold it by case analysis.
unset_case_analysis [get_ports scan_en]

# SCAN FLOPS
# The kit's scan flop has four pins more than the plain one, so swapMaster
# refuses it: each flop is rebuilt under its own name, at its own place.
set plain_flops {}
foreach inst [$block getInsts] {
  if {[regexp {^DFFHQN(x[0-9])_ASAP7_75t_(S?L|R)$} [[$inst getMaster] getName] -> drive vt]} {
    lappend plain_flops [list $inst SDFH${drive}_ASAP7_75t_$vt]
  }
}
foreach entry $plain_flops {
  lassign $entry inst scan_master
  set name [$inst getName]
  set orient [$inst getOrient]
  lassign [$inst getLocation] x y
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block [$db findMaster $scan_master] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$inst findITerm $pin] connect $net
    }
  }
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
puts "[llength $plain_flops] flops swapped to scan flops"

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
# Greedy nearest neighbour from the register nearest the chain's scan_in
# pin, over 10 um bins.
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

# STITCHING
# SI takes the previous flop's QN, so every chain inverts at each flop.
# Each scan port gets its own buffer at the pin; the scan_out tie goes.
set primary_buffer [$db findMaster BUFx2_ASAP7_75t_$primary_vt]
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
set scan_en_port [$block findBTerm scan_en]
set scan_en_buffer [port_buffer scan_en_buffer [pin_centre $scan_en_port]]
set scan_en [odb::dbNet_create $block scan_en_buffered]
foreach iterm [[$scan_en_port getNet] getITerms] {
  $iterm disconnect
  $iterm connect $scan_en
}
[$scan_en_buffer findITerm A] connect [$scan_en_port getNet]
[$scan_en_buffer findITerm Y] connect $scan_en

set chain_file [open $stage_dir/chains.txt w]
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
  set order [nearest_tour [lindex $regions $chain] {*}$start $followers]

  set in_buffer [port_buffer "scan_in_buffer_$chain" $start]
  [$in_buffer findITerm A] connect [$scan_in getNet]
  set previous [odb::dbNet_create $block "scan_in_buffered_$chain"]
  [$in_buffer findITerm Y] connect $previous
  set position 0
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    [$inst findITerm SE] connect $scan_en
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

  puts $chain_file "chain $chain $clock [$scan_in getName] [$scan_out getName] [llength $order]"
  foreach inst $order {
    puts $chain_file "#   [$inst getName]"
  }
}
close $chain_file
global_connect

# ELECTRICAL REPAIR
# scan_en now reaches every flop and the chains run to the south-east pins:
# both are buffered here, ahead of the clock tree.
estimate_parasitics -placement
repair_design
detailed_placement
check_placement
estimate_parasitics -placement

# REPORTS
set summary [open $stage_dir/summary.rpt w]
foreach {side scene} {max slow min fast} {
  set wns [expr {1e12 * [sta::worst_slack_scene [sta::find_scene $scene] $side]}]
  set tns [expr {1e12 * [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] $side]}]
  puts $summary [format "%s_%s_wns_ps %.1f\n%s_%s_tns_ps %.1f" $scene $side $wns $scene $side $tns]
}
set cell_area 0
set macro_area 0
set cells 0
set scan_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight]}]
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
  if {[string match SDFH* [$master getName]]} {
    incr scan_flops
  }
}
set dbu2 [expr {pow([$block getDbUnitsPerMicron], 2)}]
set core [$block getCoreArea]
puts $summary "cells $cells"
puts $summary "scan_flops $scan_flops"
puts $summary [format "cell_area_um2 %.1f" [expr {$cell_area / $dbu2}]]
puts $summary [format "utilization_pct %.1f" [expr {100.0 * ($cell_area + $macro_area) / ([$core dx] * [$core dy])}]]
close $summary
puts [exec cat $stage_dir/summary.rpt]

write_verilog $stage_dir/$design.v
save_stage
