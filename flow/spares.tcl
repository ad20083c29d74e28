set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# REGIONS
# The bank columns split the cell area into the west region, channels A and
# B and the east region; above them lies the north strip, and the ring node
# keeps its fence along the south edge.
set bank_edges {}
set bank_top [$core yMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_256x256"} {
    set box [$inst getBBox]
    lappend bank_edges [$box xMin] [$box xMax]
    set bank_top [expr {max($bank_top, [$box yMax])}]
  }
}
set bank_edges [lsort -integer -unique $bank_edges]
if {[llength $bank_edges] != 7} {
  error "spares: expected four bank columns with banks 1 and 2 abutted, found edges $bank_edges"
}
lassign $bank_edges bank0_west bank0_east bank1_west bank_middle bank2_east bank3_west bank3_east
set ring_box [lindex [[$block findRegion ring_node] getBoundaries] 0]
set regions [list \
  n [list [$core xMin] $bank_top [$core xMax] [$core yMax]] \
  r [list [$ring_box xMin] [$ring_box yMin] [$ring_box xMax] [$ring_box yMax]] \
  w [list [$core xMin] [$core yMin] $bank0_west $bank_top] \
  a [list $bank0_east [$core yMin] $bank1_west $bank_top] \
  b [list $bank2_east [$core yMin] $bank3_west $bank_top] \
  e [list $bank3_east [$core yMin] [$core xMax] $bank_top]]

proc region_of {x y} {
  foreach {name box} $::regions {
    lassign $box left bottom right top
    if {$x >= $left && $x < $right && $y >= $bottom && $y < $top} {
      return $name
    }
  }
  return ""
}

# LOGIC BY BINS
# Logic cells are counted in 4 um bins, region by region, and the clusters
# are then placed on the bins, which keeps the search small.
set bin [expr {4 * $dbu}]
set bins [dict create]
set logic 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set region [region_of $x $y]
  if {$region eq ""} continue
  set key [list $region [expr {$x / $bin}] [expr {$y / $bin}]]
  dict incr bins $key
  incr logic
}

# CLUSTER MIX
# The seven gates come in both flavours, the weak inverter and buffer in RVT
# and the strong ones in LVT. Each flavour has its own tie cell.
set mix {
  nand2  NAND2x1  L {A B}
  nand2  NAND2x1  R {A B}
  nor2   NOR2x1   L {A B}
  nor2   NOR2x1   R {A B}
  and2   AND2x2   L {A B}
  and2   AND2x2   R {A B}
  or2    OR2x2    L {A B}
  or2    OR2x2    R {A B}
  xor2   XOR2x2   L {A B}
  xor2   XOR2x2   R {A B}
  aoi21  AOI21x1  L {A1 A2 B}
  aoi21  AOI21x1  R {A1 A2 B}
  oai21  OAI21x1  L {A1 A2 B}
  oai21  OAI21x1  R {A1 A2 B}
  inv1   INVx1    R {A}
  inv4   INVx4    L {A}
  buf2   BUFx2    R {A}
  buf6   BUFx6f   L {A}
}
set flavours {L lvt R rvt}
set cluster_cells [expr {[llength $mix] / 4 + 1 + [dict size $flavours]}]
set wanted [expr {max(1, int(round($::env(SPARE_SHARE) * [llength [$block getInsts]] / $cluster_cells)))}]
set per_region [dict create]
dict for {key count} $bins {
  dict incr per_region [lindex $key 0] $count
}

proc bin_centre {key} {
  lassign $key region bx by
  list [expr {($bx + 0.5) * $::bin}] [expr {($by + 0.5) * $::bin}]
}

proc nearest {x y centres} {
  set best -1
  set best_distance 0
  set index 0
  foreach centre $centres {
    lassign $centre cx cy
    set distance [expr {hypot($x - $cx, $y - $cy)}]
    if {$best < 0 || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  list $best $best_distance
}

# A centre over a macro, its halo or its pin-side keep-out moves sideways to
# the nearer edge of that area, within its region.
set blocked {}
set margin [expr {($::env(MACRO_HALO) + $::env(MACRO_PIN_KEEPOUT)) * $dbu}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend blocked [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
}
proc off_macros {x y region} {
  foreach box $::blocked {
    lassign $box left bottom right top
    if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
      set side [expr {$x - $left < $right - $x ? $left - $::dbu : $right + $::dbu}]
      if {[region_of $side $y] eq $region} {
        set x $side
      } else {
        set y [expr {$y - $bottom < $top - $y ? $bottom - $::dbu : $top + $::dbu}]
      }
    }
  }
  list $x $y
}

# CLUSTER PLACES
# Each region is cut into the fewest equal cells whose half-diagonal stays
# within the reach, less 0.5 um, and a cluster goes to the centre of each
# cell that has logic within reach. Further clusters, up to the share, go
# one at a time to the region with the most logic per cluster, at the bin
# with the most logic that no cluster has within half the reach. Any cell
# still out of reach then gets a cluster at its own place.
set reach [expr {$::env(SPARE_REACH) * $dbu}]
set points [dict create]
dict for {key count} $bins {
  dict lappend points [lindex $key 0] [list {*}[bin_centre $key] $count]
}

proc within {list distance} {
  set near {}
  foreach point $list {
    lassign $point x y
    set found {}
    set index 0
    foreach other $list {
      lassign $other ox oy
      if {hypot($x - $ox, $y - $oy) <= $distance} {
        lappend found $index
      }
      incr index
    }
    lappend near $found
  }
  return $near
}

proc best_bin {list near open} {
  set best -1
  set best_weight 0
  set index 0
  foreach found $near {
    set weight 0
    foreach other $found {
      if {[dict exists $open $other]} {
        incr weight [lindex $list $other 2]
      }
    }
    if {$weight > $best_weight} {
      set best $index
      set best_weight $weight
    }
    incr index
  }
  return $best
}

set lattice_reach [expr {$reach - $dbu / 2}]
set centres [dict create]
set served [dict create]
dict for {region list} $points {
  lassign [dict get $regions $region] left bottom right top
  set width [expr {$right - $left}]
  set height [expr {$top - $bottom}]
  set best ""
  for {set columns 1} {$columns <= 40} {incr columns} {
    set half_width [expr {$width / 2.0 / $columns}]
    if {$half_width >= $lattice_reach} continue
    set rows [expr {int(ceil($height / 2.0 / sqrt($lattice_reach ** 2 - $half_width ** 2)))}]
    if {$best eq "" || $columns * $rows < [lindex $best 0] * [lindex $best 1]} {
      set best [list $columns $rows]
    }
  }
  lassign $best columns rows
  if {$region eq "r"} {
    lassign {1 1} columns rows
  }
  set found {}
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      set x [expr {$left + ($column + 0.5) * $width / $columns}]
      set y [expr {$bottom + ($row + 0.5) * $height / $rows}]
      if {[lindex [nearest $x $y $list] 1] <= $reach} {
        lappend found [off_macros $x $y $region]
      }
    }
  }
  dict set centres $region $found
  set half [within $list [expr {$reach / 2}]]
  set open [dict create]
  for {set index 0} {$index < [llength $list]} {incr index} {
    lassign [lindex $list $index] x y
    if {[lindex [nearest $x $y $found] 1] > $reach / 2} {
      dict set open $index 1
    }
  }
  dict set served $region [list $half $open]
}

proc total {} {
  set count 0
  foreach list [dict values $::centres] {
    incr count [llength $list]
  }
  return $count
}
while {[total] < $wanted} {
  set best ""
  dict for {region list} $centres {
    lassign [dict get $served $region] half open
    if {$region eq "r" || ![dict size $open]} continue
    set load [expr {double([dict get $per_region $region]) / [llength $list]}]
    if {$best eq "" || $load > $best_load} {
      set best $region
      set best_load $load
    }
  }
  if {$best eq ""} break
  lassign [dict get $served $best] half open
  set index [best_bin [dict get $points $best] $half $open]
  dict lappend centres $best [lrange [lindex [dict get $points $best] $index] 0 1]
  foreach other [lindex $half $index] {
    dict unset open $other
  }
  dict set served $best [list $half $open]
}

# Cells still out of reach
proc farthest_cell {all} {
  set worst 0
  set worst_inst ""
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]] || [string match spare_* [$inst getName]]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set region [region_of $x $y]
    if {$region eq ""} continue
    set distance [lindex [nearest $x $y $all] 1]
    if {$distance > $worst} {
      set worst $distance
      set worst_inst [list $region $x $y [$inst getName]]
    }
  }

  # The port buffers come later in the stage and stand at their pins, so
  # each signal pin counts as a cell on the nearest core point.
  foreach bterm [$::block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set pins [$bterm getBPins]
    if {![llength $pins]} continue
    set box [[lindex $pins 0] getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$::core xMin]), [$::core xMax] - 1)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$::core yMin]), [$::core yMax] - 1)}]
    set region [region_of $x $y]
    if {$region eq ""} continue
    set distance [lindex [nearest $x $y $all] 1]
    if {$distance > $worst} {
      set worst $distance
      set worst_inst [list $region $x $y "port [$bterm getName]"]
    }
  }
  list $worst $worst_inst
}
while 1 {
  lassign [farthest_cell [concat {*}[dict values $centres]]] distance place
  if {$distance <= $reach} break
  lassign $place region x y
  dict lappend centres $region [list $x $y]
}

set clusters {}
dict for {region list} $centres {
  set index 0
  foreach centre [lsort -real -index 0 $list] {
    lappend clusters [list $region[incr index] $region {*}$centre]
  }
}

# SPARE INSTANCES
# Every input is tied low through a tie cell of the cluster, one for each
# flavour, and every output is left open. The gates and ties are dont_touch.
# The scan flop is not, because the tree builder stops on a dont_touch sink:
# its clock pin is on the clock of its region, so that the tree gives it a
# leaf and a metal-only change never has to reach the clock tree. It becomes
# an SDFH flop with the others at the scan stage and joins a chain.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set ring_group [$block findGroup ring_node]
set spares {}
foreach cluster $clusters {
  lassign $cluster name region cx cy
  set cells {}
  dict for {vt flavour} $flavours {
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_$vt] spare_${name}_tie_$flavour]
    [$tie findITerm L] connect [odb::dbNet_create $block spare_${name}_low_$flavour]
    lappend cells $tie
  }
  foreach {function cell vt pins} $mix {
    set low [$block findNet spare_${name}_low_[dict get $flavours $vt]]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster ${cell}_ASAP7_75t_$vt] spare_${name}_${function}_[dict get $flavours $vt]]
    foreach pin $pins {
      [$inst findITerm $pin] connect $low
    }
    lappend cells $inst
  }
  set flop [odb::dbInst_create $block [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_$primary_vt] spare_${name}_flop]
  [$flop findITerm D] connect [$block findNet spare_${name}_low_[dict get $flavours $primary_vt]]
  [$flop findITerm CLK] connect [[$block findBTerm [expr {$region eq "r" ? "ring_clk" : "clk"}]] getNet]
  lappend cells $flop
  foreach flavour [dict values $flavours] {
    [$block findNet spare_${name}_low_$flavour] setDoNotTouch 1
  }

  # Cells start in rows of about 6 um around the centre, kept 1 um inside
  # the region; legalization spreads them over the nearest free sites.
  lassign [dict get $regions $region] left bottom right top
  set x [expr {max($left + $dbu, min($right - 7 * $dbu, int($cx) - 3 * $dbu))}]
  set y [expr {max($bottom + $dbu, min($top - $dbu - 4 * $row_height, int($cy) - $row_height))}]
  set row_start $x
  foreach inst $cells {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    if {$region eq "r"} {
      $ring_group addInst $inst
    }
    set x [expr {$x + [[$inst getMaster] getWidth]}]
    if {$x - $row_start > 6 * $dbu} {
      set x $row_start
      set y [expr {$y + $row_height}]
    }
  }
  lappend spares {*}$cells
}
global_connect
foreach inst $spares {
  if {![string match *_flop [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# LEGAL PLACES
# Legalization runs once here, and the spares are then held FIRM, so that
# later legalizations and repairs leave the clusters where they are.
detailed_placement
set astray {}
foreach inst $spares {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  regexp {^spare_([a-z])} [$inst getName] -> region
  if {[region_of [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]] ne $region} {
    lappend astray [$inst getName]
  }
}
if {[llength $astray]} {
  error "spares: [llength $astray] spare cells legalized outside their region: [lrange $astray 0 9]"
}

# REPORT
# Clusters with their places, and the farthest logic cell from any cluster.
lassign [farthest_cell [lmap cluster $clusters {lrange $cluster 2 3}]] worst place
set report [open $stage_dir/spares.rpt w]
foreach cluster $clusters {
  lassign $cluster name region cx cy
  puts $report [format "cluster %s %s %.2f %.2f" $name $region [expr {$cx / $dbu}] [expr {$cy / $dbu}]]
}
puts $report "spare_clusters [llength $clusters]"
puts $report "spare_cells [llength $spares]"
puts $report [format "spare_share_pct %.2f" [expr {100.0 * [llength $spares] / [llength [$block getInsts]]}]]
puts $report [format "farthest_logic_um %.1f at %s" [expr {$worst / $dbu}] [lindex $place 3]]
close $report
puts [exec cat $stage_dir/spares.rpt]
