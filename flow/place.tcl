source $::env(FLOW_DIR)/setup.tcl
load_stage
set block [ord::get_db_block]
read_constraints $::env(FLOW_DIR)/constraints/func.sdc

# NETLIST CLEAN-UP
# Synthesis buffers are dropped so that placement sees the real fanouts; ties
# get one cell for each load.
remove_buffers
repair_tie_fanout -separation 2 TIELOx1_ASAP7_75t_$primary_vt/L
repair_tie_fanout -separation 2 TIEHIx1_ASAP7_75t_$primary_vt/H

# SEQUENCER REGISTERS
# The sequencer port leaves only 350 ps inside the block, so its registers
# are fixed under their pins, along the north core edge, while global
# placement pulls their logic to them; legalization later spreads them over
# the nearest free sites.
set core_top [ord::dbu_to_microns [[$block getCoreArea] yMax]]
set sequencer_registers {}
foreach bterm [$block getBTerms] {
  if {[string match chn_* [$bterm getName]]} {
    foreach inst [port_registers $bterm] {
      lappend sequencer_registers [list [$bterm getName] [$inst getName]]
    }
  }
}
foreach entry $sequencer_registers {
  lassign $entry port register
  set inst [$block findInst $register]
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  $inst setLocation $x [ord::microns_to_dbu [expr {$core_top - 1.0}]]
  $inst setPlacementStatus FIRM
}
puts "[llength $sequencer_registers] sequencer registers moved under their pins"

# RING NODE FENCE
# The ring_clk registers are fenced in a strip along the south edge over the
# ring pins, so that their tree stays small; other cells keep out of it. The
# strip is sized for the registers as scan flops at 30% of its area.
set ring_registers {}
foreach iterm [[$block findNet ring_clk] getITerms] {
  if {[$iterm isInputSignal] && [string match {*DFF*} [[[$iterm getInst] getMaster] getName]]} {
    lappend ring_registers [$iterm getInst]
  }
}
set ring_pins {}
foreach bterm [$block getBTerms] {
  if {[string match ring_* [$bterm getName]]} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    lappend ring_pins [expr {([$box xMin] + [$box xMax]) / 2}]
  }
}
if {[llength $ring_registers] < 10 || [llength $ring_pins] < 2} {
  error "ring node: [llength $ring_registers] ring_clk registers and [llength $ring_pins] ring pins found"
}
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]
set scan_flop [[ord::get_db] findMaster SDFHx1_ASAP7_75t_$primary_vt]
set ring_area [expr {[llength $ring_registers] * [$scan_flop getWidth] * double([$scan_flop getHeight]) / 0.30}]
set ring_left [expr {[lindex [lsort -integer $ring_pins] 0] / $site_width * $site_width}]
set ring_right [expr {([lindex [lsort -integer $ring_pins] end] / $site_width + 1) * $site_width}]
set ring_bottom [[$block getCoreArea] yMin]
set ring_top [expr {$ring_bottom + int(ceil($ring_area / ($ring_right - $ring_left) / $row_height)) * $row_height}]
set region [odb::dbRegion_create $block ring_node]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region $ring_left $ring_bottom $ring_right $ring_top
set group [odb::dbGroup_create $region ring_node]
foreach inst $ring_registers {
  $group addInst $inst
}
puts [format "%d ring_clk registers fenced in x %.2f to %.2f, y %.2f to %.2f um" [llength $ring_registers] \
  [ord::dbu_to_microns $ring_left] [ord::dbu_to_microns $ring_right] [ord::dbu_to_microns $ring_bottom] [ord::dbu_to_microns $ring_top]]

# GLOBAL PLACEMENT
global_placement -density $::env(PLACE_DENSITY) -timing_driven -routability_driven -pad_left 1 -pad_right 1
foreach entry $sequencer_registers {
  [$block findInst [lindex $entry 1]] setPlacementStatus PLACED
}

# CLOCK AND RESET PINS
# They move to the mouth of the channel nearer the centroid of the clock
# sinks (registers, clock gates and SRAMs).
set sink_x 0.0
set sinks 0
foreach inst [concat [all_registers -cells] [get_cells -hierarchical -filter "ref_name =~ fakeram*"]] {
  lassign [[sta::sta_to_db_inst $inst] getLocation] x y
  set sink_x [expr {$sink_x + [ord::dbu_to_microns $x]}]
  incr sinks
}
set sink_x [expr {$sink_x / $sinks}]
lassign [channel_mouths] mouth_a mouth_b
if {abs($sink_x - $mouth_a) <= abs($sink_x - $mouth_b)} {
  set channel "A $mouth_a"
} else {
  set channel "B $mouth_b"
}
place_root_pins [lindex $channel 1]
set report [open $stage_dir/root_pins.rpt w]
puts $report [format "sink_centroid_x %.2f\nsinks %d\nchannel %s\nmouth_x %.2f" $sink_x $sinks {*}$channel]
close $report

# SPARE CELLS
source $::env(FLOW_DIR)/spares.tcl

# REL_TREADY TREE
# rel_tready enables the output register in the cycle it arrives. The net
# within three cells of the pin with the most loads behind its buffers gets a
# tree of fanout 6 in place of the buffers that timing-driven placement left
# on it. Its groups are cut by the places of the loads, each buffer at the
# centre of its group, and its nets stay untouched through repair, which
# would otherwise rebuild them as a few wide nets.
proc loads_behind_buffers {net} {
  set loads {}
  set buffers {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend buffers [$inst getName]
        lappend nets [[$inst findITerm Y] getNet]
      } else {
        lappend loads $iterm
      }
    }
  }
  return [list $loads $buffers]
}

set nets [list [[$block findBTerm rel_tready] getNet]]
set enable_driver ""
set most 0
for {set depth 0} {$depth < 3} {incr depth} {
  set next {}
  foreach net $nets {
    foreach iterm [lindex [loads_behind_buffers $net] 0] {
      set inst [$iterm getInst]
      if {[string match {*DFF*} [[$inst getMaster] getName]]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend next [$output getNet]
          lassign [loads_behind_buffers [$output getNet]] loads buffers
          if {[llength $loads] > $most} {
            set most [llength $loads]
            set enable_driver $inst
            set enable_pin [[$output getMTerm] getName]
            set enable_buffers $buffers
          }
        }
      }
    }
  }
  set nets $next
}
if {$most < 200} {
  error "rel_tready: largest fanout $most, expected the output register enables"
}
if {[llength $enable_buffers]} {
  remove_buffers {*}$enable_buffers
}
set enable_net [[$enable_driver findITerm $enable_pin] getNet]
set enable_loads {}
foreach iterm [$enable_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend enable_loads $iterm
  }
}
if {[llength $enable_loads] != $most} {
  error "rel_tready: [llength $enable_loads] loads on [$enable_net getName] after removing its buffers, expected $most"
}
set fanout 6

proc pin_centre {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Loads ordered along the longer side of their box (tenth to ninetieth
# percentile), cut into equal runs.
proc split_loads {iterms count} {
  set xs {}
  set ys {}
  set keyed {}
  foreach iterm $iterms {
    lassign [pin_centre $iterm] x y
    lappend xs $x
    lappend ys $y
    lappend keyed [list $x $y $iterm]
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set low [expr {[llength $xs] / 10}]
  set high [expr {[llength $xs] - 1 - $low}]
  set axis [expr {[lindex $xs $high] - [lindex $xs $low] >= [lindex $ys $high] - [lindex $ys $low] ? 0 : 1}]
  set keyed [lsort -integer -index $axis $keyed]
  set groups {}
  set total [llength $keyed]
  for {set i 0} {$i < $count} {incr i} {
    set first [expr {$i * $total / $count}]
    set last [expr {($i + 1) * $total / $count - 1}]
    lappend groups [lmap entry [lrange $keyed $first $last] {lindex $entry 2}]
  }
  return $groups
}

proc grow_tree {net iterms levels level} {
  global block fanout tree_names tree_count
  set count [expr {int(ceil([llength $iterms] / pow($fanout, $levels - 1)))}]
  if {$levels <= 1 || $count <= 1} {
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $net
    }
    return
  }
  set master [[ord::get_db] findMaster [expr {$level == 1 ? "BUFx6f_ASAP7_75t_SL" : "BUFx4f_ASAP7_75t_SL"}]]
  foreach group [split_loads $iterms [expr {min($count, $fanout)}]] {
    set name rel_tready_tree_${level}_[incr tree_count($level)]
    set buffer [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block $name]
    lappend tree_names $name
    set x 0
    set y 0
    foreach iterm $group {
      lassign [pin_centre $iterm] load_x load_y
      set x [expr {$x + $load_x}]
      set y [expr {$y + $load_y}]
    }
    $buffer setLocation [expr {$x / [llength $group] - [$master getWidth] / 2}] [expr {$y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    grow_tree $output $group [expr {$levels - 1}] [expr {$level + 1}]
  }
}

# Only the output register enables along the east edge are buffered. The
# releaser's own control loads further in (pointer, count, valid) have deeper
# logic behind them and stay on the root net, which repair may buffer.
set east_edge [expr {[[$block getCoreArea] xMax] - [ord::microns_to_dbu 30]}]
set register_loads {}
foreach iterm $enable_loads {
  if {[lindex [pin_centre $iterm] 0] >= $east_edge} {
    lappend register_loads $iterm
  }
}
if {[llength $register_loads] < 200} {
  error "rel_tready: only [llength $register_loads] of [llength $enable_loads] enables within 30 um of the east edge"
}

# Control loads more than 30 um from the root gate get a buffer beside it,
# so that their wires do not load the root.
set root_box [$enable_driver getBBox]
set far_loads {}
foreach iterm $enable_loads {
  if {$iterm in $register_loads} continue
  lassign [pin_centre $iterm] x y
  if {abs($x - [$root_box xMin]) + abs($y - [$root_box yMin]) > [ord::microns_to_dbu 30]} {
    lappend far_loads $iterm
  }
}
if {[llength $far_loads]} {
  set far_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4f_ASAP7_75t_SL] rel_tready_far_1]
  set far_net [odb::dbNet_create $block rel_tready_far_1]
  $far_buffer setLocation [$root_box xMin] [$root_box yMin]
  $far_buffer setPlacementStatus PLACED
  [$far_buffer findITerm A] connect $enable_net
  [$far_buffer findITerm Y] connect $far_net
  foreach iterm $far_loads {
    $iterm disconnect
    $iterm connect $far_net
  }
}

# A strong trunk buffer at the centre of the enables takes the tree off the
# root net, so that repair does not put weak buffers in front of all of it.
set trunk_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
set trunk [odb::dbInst_create $block $trunk_master rel_tready_tree_0_1]
set trunk_net [odb::dbNet_create $block rel_tready_tree_0_1]
set x 0
set y 0
foreach iterm $register_loads {
  lassign [pin_centre $iterm] load_x load_y
  set x [expr {$x + $load_x}]
  set y [expr {$y + $load_y}]
}
$trunk setLocation [expr {$x / [llength $register_loads] - [$trunk_master getWidth] / 2}] [expr {$y / [llength $register_loads]}]
$trunk setPlacementStatus PLACED
[$trunk findITerm A] connect $enable_net
[$trunk findITerm Y] connect $trunk_net

set tree_names [list rel_tready_tree_0_1]
set tree_levels [expr {int(ceil(log([llength $register_loads]) / log($fanout)))}]
grow_tree $trunk_net $register_loads $tree_levels 1

# The root gate drives the trunk and the control loads: its x6 SLVT
# variant, where the kit has one.
regsub {x[0-9]+(_ASAP7_75t)_[A-Z]+$} [[$enable_driver getMaster] getName] {x6\1_SL} root_name
if {[[ord::get_db] findMaster $root_name] ne "NULL"} {
  $enable_driver swapMaster [[ord::get_db] findMaster $root_name]
}
set tree_nets [lmap name $tree_names {$block findNet $name}]
foreach net $tree_nets {
  $net setDoNotTouch 1
}
puts "rel_tready tree: [llength $enable_loads] loads of [$enable_net getName], [llength $enable_buffers] buffers removed,\
  [llength $tree_names] placed, a trunk and $tree_levels levels, for the [llength $register_loads] within 30 um of the east edge;\
  [llength $far_loads] far control loads buffered"

# ELECTRICAL REPAIR
# Every switching port gets its own buffer at the pin.
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_$primary_vt
repair_design

# TIMING REPAIR
# A second round at legal places recovers what legalization cost.
estimate_parasitics -placement
repair_timing -setup
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
global_connect
estimate_parasitics -placement
foreach net $tree_nets {
  $net setDoNotTouch 0
}

# REPORTS
# Worst setup paths at the slow corner by clock, then the crossings, then
# hold at the fast corner (before the clock tree, so hold is not repaired).
set paths $stage_dir/worst_paths.rpt
report_checks -path_delay max -scenes slow -path_group clk -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew capacitance fanout input_pin} -digits 1 > $paths
report_checks -path_delay max -scenes slow -path_group ring_clk -group_path_count 3 -digits 1 >> $paths
report_checks -path_delay max -scenes slow -path_group {path delay} -group_path_count 3 -digits 1 >> $paths
report_checks -path_delay min -scenes fast -group_path_count 5 -endpoint_path_count 1 -digits 1 >> $paths
report_checks -path_delay max -scenes slow -from [get_ports rel_tready] -fields {slew capacitance fanout input_pin} -digits 1 >> $paths
report_checks -path_delay max -scenes slow -from [get_ports rel_tready] -to [get_cells rel_tdata*] \
  -fields {slew capacitance fanout input_pin} -digits 1 >> $paths

# Levels and fanouts of the rel_tready tree as repaired and legalized.
set report [open $stage_dir/rel_tready_tree.rpt w]
set level_nets [list [[$enable_driver findITerm $enable_pin] getNet]]
set level 0
while {[llength $level_nets]} {
  set fanouts {}
  set spans {}
  set next {}
  foreach net $level_nets {
    set xs {}
    set ys {}
    set loads 0
    foreach iterm [$net getITerms] {
      lassign [pin_centre $iterm] x y
      lappend xs $x
      lappend ys $y
      if {![$iterm isInputSignal]} continue
      incr loads
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend next [[$inst findITerm Y] getNet]
      }
    }
    lappend fanouts $loads
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    lappend spans [ord::dbu_to_microns [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]]
  }
  set fanouts [lsort -integer $fanouts]
  set spans [lsort -real $spans]
  puts $report [format "level %d: %d nets, fanout %d to %d, widest net %.1f um (half perimeter)" $level [llength $level_nets] \
    [lindex $fanouts 0] [lindex $fanouts end] [lindex $spans end]]
  set level_nets $next
  incr level
}
lassign [$enable_driver getLocation] x y
puts $report [format "root %s (%s) at %.1f %.1f um" [$enable_driver getName] [[$enable_driver getMaster] getName] \
  [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
close $report
puts [exec cat $stage_dir/rel_tready_tree.rpt]

set summary [open $stage_dir/timing.rpt w]
foreach {side scene} {max slow min fast} {
  set wns [expr {1e12 * [sta::worst_slack_scene [sta::find_scene $scene] $side]}]
  set tns [expr {1e12 * [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] $side]}]
  puts $summary [format "%s_%s_wns_ps %.1f\n%s_%s_tns_ps %.1f" $scene $side $wns $scene $side $tns]
}

# Worst slow-corner setup slack of each kind of path.
proc worst_setup {args} {
  set worst ""
  foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 1 {*}$args] {
    if {$worst eq "" || [$path slack] < [$worst slack]} {
      set worst $path
    }
  }
  if {$worst eq ""} {
    return "none"
  }
  return [format "%.1f ps at %s" [expr {1e12 * [$worst slack]}] [get_full_name [$worst pin]]]
}
set registered_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni {clk ring_clk rst_n ring_rst_n rel_tready scan_en}} {
    lappend registered_inputs $port
  }
}
set macros [get_cells -hierarchical -filter "ref_name =~ fakeram*"]
puts $summary "register_to_register [worst_setup -from [all_registers -clock_pins] -to [all_registers -data_pins]]"
puts $summary "input_to_register [worst_setup -from $registered_inputs]"
puts $summary "rst_n [worst_setup -from [get_ports rst_n]]"
puts $summary "rel_tready [worst_setup -from [get_ports rel_tready]]"
puts $summary "rel_tready_to_rel_tdata [worst_setup -from [get_ports rel_tready] -to [get_cells rel_tdata*]]"
puts $summary "register_to_output [worst_setup -to [all_outputs]]"
puts $summary "into_sram [worst_setup -to $macros]"
puts $summary "out_of_sram [worst_setup -from $macros]"
close $summary
puts [exec cat $stage_dir/timing.rpt]

report_design_area
write_verilog $stage_dir/$design.v

# FLOW CHECKS
# The placed design must be fully constrained, its macros legal and every
# supply pin on the grid; any failure stops the flow.
source $::env(FLOW_DIR)/checks.tcl
set failures [flow_checks]
if {[llength $failures]} {
  write_db $stage_dir/$design.failed.odb
  error "placement checks failed:\n[join $failures \n]"
}

save_stage
