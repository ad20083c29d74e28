source $::env(FLOW_DIR)/setup.tcl
load_stage
set block [ord::get_db_block]
read_constraints $::env(FLOW_DIR)/constraints/func.sdc
unset_case_analysis [get_ports scan_en]

# SRAM CLOCK PINS
# The tree builder would give the SRAMs a macro tree of their own, clocked
# far ahead of the flops. Their clock pins come off the clock here and go
# back on the register tree once it stands, each through its own buffer fed
# two levels above the nearest register leaf, so that its 25 fF pin slows no
# leaf of the flops.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm clk]
    lappend sram_clocks [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
}

# CLOCK TREE
# Clock wires are estimated on M5, where the tree routes, but the router
# puts leaf nets on the signal layers. Leaf clusters are kept within 25 um
# so that the estimate still holds for them; clustered by load alone, a leaf
# spanned 45 um and reached 116 ps of slew after global route. The clock
# gates form the tree's macro level, kept within 40 um for the same reason.
set buffers {}
foreach size {4 8 12} {
  lappend buffers BUFx${size}_ASAP7_75t_$primary_vt
}
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_$primary_vt -buf_list $buffers -sink_clustering_enable \
  -sink_clustering_size 20 -sink_clustering_max_diameter 25 \
  -macro_clustering_size 4 -macro_clustering_max_diameter 40
repair_clock_nets

# Leaves reached from the SRAM's own clock net through buffers alone, so that
# no clock gate comes between, and that drive no further buffer.
proc register_leaves {root} {
  set leaves {}
  set branches [dict create]
  set nets [list $root]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        if {[[$inst findITerm Y] getNet] ne "NULL"} {
          lappend nets [[$inst findITerm Y] getNet]
        }
        dict set branches $net 1
      } elseif {[string match SDFH* $master] && $net ni $leaves} {
        lappend leaves $net
      }
    }
  }
  set pure {}
  foreach leaf $leaves {
    if {![dict exists $branches $leaf]} {
      lappend pure $leaf
    }
  }
  return $pure
}
set sram_buffers 0
foreach entry $sram_clocks {
  lassign $entry iterm root
  lassign [$iterm getAvgXY] found x y
  set best ""
  foreach leaf [register_leaves $root] {
    lassign [[lindex [$leaf getITerms] 0] getAvgXY] found leaf_x leaf_y
    foreach load [$leaf getITerms] {
      if {[$load isOutputSignal]} {
        lassign [$load getAvgXY] found leaf_x leaf_y
      }
    }
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no register leaf under [$root getName] for [[$iterm getInst] getName]"
  }
  set feed $best
  for {set level 0} {$level < 2} {incr level} {
    foreach load [$feed getITerms] {
      if {[$load isOutputSignal] && [string match BUF* [[[$load getInst] getMaster] getName]]} {
        set feed [[[$load getInst] findITerm A] getNet]
        break
      }
    }
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx8_ASAP7_75t_$primary_vt] "sram_clock_buffer_[incr sram_buffers]"]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set sram_net [odb::dbNet_create $block "sram_clock_$sram_buffers"]
  $sram_net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $sram_net
  $iterm connect $sram_net
  puts [format "%s on %s, two levels above a leaf %.1f um away" [[$iterm getInst] getName] [$feed getName] [ord::dbu_to_microns $best_distance]]
}

# CONSTRAINTS AFTER THE TREE
# Port budgets now count from the tree's mean arrival at the registers, so
# the constraints are read again; the old port delays go first.
set ::clock_tree_built 1
unset_input_delay [all_inputs]
unset_output_delay [all_outputs]
read_constraints $::env(FLOW_DIR)/constraints/func.sdc
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]

# SKEW BALANCING
# The tree builder leaves the core's flops about 140 ps apart at the slow
# corner, the gated branches against the free one. Each early leaf net gets
# buffers between its driver and its sinks, the last one of the driver's
# own size, until every leaf lies within 15 ps of the latest leaf of the
# first measure. The first round takes 40 ps a stage, so it falls short
# rather than overshoots; later rounds add one stage at a time.
proc leaf_arrivals {clock} {
  set leaves [dict create]
  foreach pin [all_registers -clock $clock -clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[$inst getMaster] isBlock]} continue
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    set arrival [get_property $pin arrival_max_rise]
    dict lappend ::leaf_sinks $net [$inst findITerm CLK]
    if {![dict exists $leaves $net] || $arrival > [dict get $leaves $net]} {
      dict set leaves $net $arrival
    }
  }
  return $leaves
}

# A leaf net can also feed further buffers of the tree: only its register
# clock pins move behind the new buffers.
proc delay_leaf {net stages} {
  set block [ord::get_db_block]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  lassign [$driver getAvgXY] found x y
  set chain_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_$::primary_vt]
  set leaf_master [expr {[string match BUF* [[[$driver getInst] getMaster] getName]] ? [[$driver getInst] getMaster] : $chain_master}]
  set feed $net
  for {set stage 0} {$stage < $stages} {incr stage} {
    set index [incr ::balance_buffers]
    set master [expr {$stage == $stages - 1 ? $leaf_master : $chain_master}]
    set buffer [odb::dbInst_create $block $master clkbal_$index]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $feed
    set feed [odb::dbNet_create $block clkbal_net_$index]
    $feed setSigType CLOCK
    [$buffer findITerm Y] connect $feed
  }
  foreach sink [dict get $::leaf_sinks $net] {
    $sink disconnect
    $sink connect $feed
  }
}
set balance_buffers 0
set stage_delay 40.0
set target ""
for {set round 0} {$round < 5} {incr round} {
  estimate_parasitics -placement
  set leaf_sinks [dict create]
  set leaves [leaf_arrivals clk]
  set arrivals [lsort -real [dict values $leaves]]
  if {$target eq ""} {
    set target [lindex $arrivals end]
  }
  set early 0
  dict for {net arrival} $leaves {
    if {$target - $arrival > 15} {
      incr early
      delay_leaf $net [expr {$round == 0 ? max(1, int(($target - $arrival) / $stage_delay)) : 1}]
    }
  }
  puts [format "balance round %d: %d leaves from %.1f to %.1f ps, target %.1f, %d delayed, %d buffers" \
    $round [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end] $target $early $balance_buffers]
  if {$early == 0} break
}

# SCAN CHAINS
source $::env(FLOW_DIR)/scan_chains.tcl
estimate_parasitics -placement
repair_design

detailed_placement
estimate_parasitics -placement
write_db $stage_dir/tree.odb
set skew [open $stage_dir/skew.rpt w]
puts $skew "before repair"
close $skew
foreach scene {slow fast} {
  report_clock_skew -setup -scenes $scene -digits 1 >> $stage_dir/skew.rpt
  report_clock_latency -clocks clk -scenes $scene -digits 1 >> $stage_dir/skew.rpt
}

# TIMING REPAIR
# Hold is repaired with a margin at every corner, for the fakeram inputs and
# for the shift paths, which scan_en leaves open here.
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 10 -max_buffer_percent 30
detailed_placement
check_placement
global_connect
estimate_parasitics -placement

# REPORTS
set paths $stage_dir/worst_paths.rpt
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -fields {slew capacitance fanout} -digits 1 > $paths
report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 -digits 1 >> $paths

set summary [open $stage_dir/summary.rpt w]
foreach scene {slow fast} {
  foreach side {max min} {
    set wns [expr {1e12 * [sta::worst_slack_scene [sta::find_scene $scene] $side]}]
    set tns [expr {1e12 * [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] $side]}]
    puts $summary [format "%s_%s_wns_ps %.1f\n%s_%s_tns_ps %.1f" $scene $side $wns $scene $side $tns]
  }
}
set cell_area 0
set macro_area 0
set cells 0
set clock_buffers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight]}]
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
  if {[string match clk* [$inst getName]] || [string match delaybuf* [$inst getName]]} {
    incr clock_buffers
  }
}
set dbu2 [expr {pow([$block getDbUnitsPerMicron], 2)}]
set core [$block getCoreArea]
puts $summary "cells $cells"
puts $summary "clock_buffers $clock_buffers"
puts $summary [format "cell_area_um2 %.1f" [expr {$cell_area / $dbu2}]]
puts $summary [format "utilization_pct %.1f" [expr {100.0 * ($cell_area + $macro_area) / ([$core dx] * [$core dy])}]]
close $summary
set skew [open $stage_dir/skew.rpt a]
puts $skew "after repair"
close $skew
foreach scene {slow fast} {
  report_clock_skew -setup -scenes $scene -digits 1 >> $stage_dir/skew.rpt
  report_clock_latency -clocks clk -scenes $scene -digits 1 >> $stage_dir/skew.rpt
}
puts [exec cat $stage_dir/summary.rpt $stage_dir/skew.rpt]

write_verilog $stage_dir/$design.v
save_stage
