source $::env(FLOW_DIR)/setup.tcl
load_stage
set block [ord::get_db_block]
read_constraints $::env(FLOW_DIR)/constraints/func.sdc
unset_case_analysis [get_ports scan_en]

# SRAM CLOCK PINS
# The tree builder would give the SRAMs a macro tree of their own, clocked
# far ahead of the flops. Their clock pins come off the clock here and go
# back on the register tree once it stands, each through a leaf buffer of
# its own, so that its 25 fF pin slows no leaf of the flops.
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

# BUILDER'S DELAY BUFFERS
# The builder puts the clock gates on a tree of their own, apart from the
# free registers, and then pads both with delaybuf chains to match its own
# latency estimate of each gated subtree. That estimate misses the gate's
# delay and the load of small subtrees: on this block the padded tree still
# spread from 473 to 632 ps at the slow corner, and the latest branches were
# those that the chains had delayed. The chains come out here, and the tree
# is balanced below on timed arrivals instead.
set removed 0
foreach inst [$block getInsts] {
  if {![string match delaybuf_* [$inst getName]]} continue
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach load [$output getITerms] {
    if {[$load getInst] ne $inst} {
      $load disconnect
      $load connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  incr removed
}
puts "removed $removed delay buffers of the tree builder"

# ROOT BUFFER AT THE PIN
# The builder puts its root buffer at the centre of the sinks, 130 um from
# the clk pin, so the port's own driver had the trunk to drive: 160 ps of
# slew and over 80 ps before the first buffer at the slow corner. A buffer
# placed at the pin drives the trunk instead.
set port [$block findBTerm clk]
set port_net [$port getNet]
set box [[lindex [$port getBPins] 0] getBBox]
set root_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_$primary_vt] clock_root_buffer]
$root_buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
$root_buffer setPlacementStatus PLACED
set trunk [odb::dbNet_create $block clock_trunk]
$trunk setSigType CLOCK
foreach load [$port_net getITerms] {
  $load disconnect
  $load connect $trunk
}
[$root_buffer findITerm A] connect $port_net
[$root_buffer findITerm Y] connect $trunk

source $::env(FLOW_DIR)/clock_tree.tcl

# Leaves reached from the root through buffers alone, so that no clock gate
# comes between, and that drive register clock pins.
proc free_leaves {root} {
  set leaves {}
  set nets [list $root]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set output [node_output $iterm]
      if {$output ne "" && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        lappend nets $output
      } elseif {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
        set registers 1
      }
    }
    if {$registers} {
      lappend leaves $net
    }
  }
  return $leaves
}

# RING CLOCK LEAVES
# The builder gives ring_clk no sink clusters, so a leaf of its tree can
# hold registers from both ends of the ring node: one spanned 140 um and
# reached 179 ps of clock slew once routed. The registers of each wide leaf
# are grouped within 20 um, and every group away from the leaf buffer gets a
# buffer of its own at its centre, fed by the same leaf net.
#
# With a feed net and a master, each group's buffer is of that master and
# hangs on the feed net instead, beside the leaf buffer, so that the group
# keeps the leaf's level in the tree; a leaf buffer left without sinks then
# goes.
proc split_leaf {net reach {feed ""} {master ""} {prefix ring_clock}} {
  set block [ord::get_db_block]
  if {$feed eq ""} {
    set feed $net
    set master BUFx4_ASAP7_75t_$::primary_vt
  }
  set driver [net_driver $net]
  lassign [$driver getAvgXY] found driver_x driver_y
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $iterm $x $y]
    }
  }
  set groups {}
  foreach sink [lsort -real -index 0 $sinks] {
    lassign $sink distance iterm x y
    set placed 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
      lassign [lindex $groups $index] seed_x seed_y members
      if {abs($x - $seed_x) + abs($y - $seed_y) <= $reach} {
        lset groups $index 2 [concat $members [list [list $iterm $x $y]]]
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend groups [list $x $y [list [list $iterm $x $y]]]
    }
  }
  set split 0
  foreach group $groups {
    lassign $group seed_x seed_y members
    if {abs($seed_x - $driver_x) + abs($seed_y - $driver_y) <= $reach} continue
    set sum_x 0
    set sum_y 0
    foreach member $members {
      set sum_x [expr {$sum_x + [lindex $member 1]}]
      set sum_y [expr {$sum_y + [lindex $member 2]}]
    }
    set index [incr ::split_buffers($prefix)]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${prefix}_buffer_$index]
    $buffer setLocation [expr {int($sum_x / [llength $members])}] [expr {int($sum_y / [llength $members])}]
    $buffer setPlacementStatus PLACED
    set leaf [odb::dbNet_create $block ${prefix}_$index]
    $leaf setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $leaf
    foreach member $members {
      set iterm [lindex $member 0]
      $iterm disconnect
      $iterm connect $leaf
    }
    incr split
  }
  set left 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr left
    }
  }
  if {$left == 0 && $feed ne $net} {
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $net
  }
  return $split
}
set split_buffers(ring_clock) 0
set split_buffers(clock_split) 0
set reach [expr {20 * [$block getDbUnitsPerMicron]}]
foreach net [$block getNets] {
  if {[string match clknet_*ring_clk [$net getName]]} {
    set split [split_leaf $net $reach]
    if {$split} {
      puts "[$net getName]: $split register groups on buffers of their own"
    }
  }
}

# WIDE REGISTER LEAVES
# The builder's sink clusters are meant to stay within 25 um, yet on run 18 a
# few clk leaves behind the holding buffer's clock gates spread their
# registers over 90 to 110 um (the channel B data leaf and the bank 2 write
# leaf), and their M2 and M3 wires set 62.7 ps of clock slew at TT against
# 60. The registers of every clk leaf whose clock pins span more than 50 um
# (half perimeter) are grouped within 20 um as above, and each group away
# from the leaf buffer gets a buffer of the leaf buffer's size on the net
# that feeds the leaf buffer.
#
# The builder can also hang registers on a net above its leaf level: on run
# 32 the level-5 net clknet_5_20__leaf_clk_regs drove four spare flops of
# channel B and the east region, spread over 133 um (half perimeter); on run
# 31 the farthest, spare_b1_flop, read 65.7 ps of clock slew at TT once
# routed. So every clk tree net that drives register clock pins counts as a
# leaf here, not only those named clknet_leaf_*.
proc sink_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {![llength $xs]} {
    return 0
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  return [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
}
set span_limit [expr {50 * [$block getDbUnitsPerMicron]}]
set wide_leaves {}
foreach net [$block getNets] {
  if {[string match clknet_* [$net getName]] && ![string match *ring_clk [$net getName]]
      && [sink_span $net] > $span_limit} {
    lappend wide_leaves $net
  }
}
set wide_report [open $stage_dir/wide_leaves.rpt w]
foreach net $wide_leaves {
  set driver [net_driver $net]
  set line [format "%s: %.1f um span" [$net getName] [ord::dbu_to_microns [sink_span $net]]]
  set split [split_leaf $net $reach [[[$driver getInst] findITerm A] getNet] [[[$driver getInst] getMaster] getName] clock_split]
  puts $wide_report "$line, $split register groups on buffers of their own"
}
close $wide_report
puts "[llength $wide_leaves] wide clk leaves split with $split_buffers(clock_split) buffers"
puts [exec cat $stage_dir/wide_leaves.rpt]

# SRAM CLOCK PINS ON THE TREE
# Each SRAM gets a leaf buffer of its own, fed by the same net as the
# nearest free register leaf, so that it sits at the level of that leaf and
# is balanced with the registers below.
set root [[$block findBTerm clk] getNet]
set leaves [free_leaves $root]
set sram_buffers 0
foreach entry $sram_clocks {
  lassign $entry iterm
  lassign [$iterm getAvgXY] found x y
  set best ""
  foreach leaf $leaves {
    set driver [net_driver $leaf]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    lassign [$driver getAvgXY] found leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no free register leaf for [[$iterm getInst] getName]"
  }
  set parent [[[$best getInst] findITerm A] getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx8_ASAP7_75t_$primary_vt] "sram_clock_buffer_[incr sram_buffers]"]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set sram_net [odb::dbNet_create $block "sram_clock_$sram_buffers"]
  $sram_net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $sram_net
  $iterm connect $sram_net
  puts [format "%s beside leaf %s on %s, %.1f um away" [[$iterm getInst] getName] [[$best getInst] getName] \
    [$parent getName] [ord::dbu_to_microns $best_distance]]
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
# Every sink's arrival is timed at the slow corner. Stages are always rounded
# down, so that no branch passes the latest sink, which is the target
# throughout: with rounding to the nearest stage the latest sink rose by 28 ps
# over four rounds. A stage that drives a buffer takes about 25 ps at the slow
# corner, and the last stage before a group of flops about 40 ps.
set delay_buffers 0
set delay_reasons {}
set stage_delay 25.0
set sink_stage_delay 40.0
set target ""
for {set round 0} {$round < 5} {incr round} {
  detailed_placement
  estimate_parasitics -placement
  set arrivals [sink_arrivals]
  set node_latest [dict create]
  set latest [subtree_latest $root]
  set times [lsort -real [dict values $arrivals]]
  if {$target eq ""} {
    set target $latest
  }
  set delayed 0
  if {$round < 4} {
    balance $root 0.0 $round
  }
  puts [format "balance round %d: sinks from %.1f to %.1f ps, target %.1f, %d nodes delayed, %d buffers" \
    $round [lindex $times 0] [lindex $times end] $target $delayed $delay_buffers]
  if {$delayed == 0} break
}
set reasons [open $stage_dir/clock_delays.rpt w]
foreach entry $delay_reasons {
  puts $reasons [join $entry "  "]
}
close $reasons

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
  if {[string match clk* [$inst getName]] || [string match clock_delay* [$inst getName]] || [string match sram_clock* [$inst getName]] || [string match clock_split* [$inst getName]]} {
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
