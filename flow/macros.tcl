source $::env(FLOW_DIR)/setup.tcl
load_stage
set block [ord::get_db_block]

set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]

proc masters_of {name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $name} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# Macro origins snap to a grid that is whole sites in x and whole M4 tracks
# in y, so that the SRAM pins sit on the M4 tracks of the channels.
proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

# BANK COLUMNS
# Each bank is a column of its two SRAMs, flush with the south core edge. Bank
# 0 and 2 are mirrored (MY) and bank 1 and 3 are not (R0), so every column's
# pins face its channel: bank 0 and 1 into channel A, bank 2 and 3 into
# channel B. Bank 1 and 2 abut back to back. Stacked macros stand
# MACRO_STACK_GAP apart, a whole number of M4 tracks, so that the upper
# SRAM's lowest pin keeps its spacing to the lower SRAM's M4 obstruction.
set banks [dict create]
foreach inst [masters_of fakeram7_256x256] {
  if {![regexp {bank[^0-9]*([0-9]+)} [$inst getName] -> index]} {
    error "cannot tell the bank of [$inst getName]"
  }
  dict lappend banks $index $inst
}
if {[lsort -integer [dict keys $banks]] ne {0 1 2 3} || [llength [concat {*}[dict values $banks]]] != 8} {
  error "expected two fakeram7_256x256 in each of banks 0 to 3, found: [dict map {k v} $banks {llength $v}]"
}

set bank_master [[ord::get_db] findMaster fakeram7_256x256]
set bank_width [ord::dbu_to_microns [$bank_master getWidth]]
set bank_height [ord::dbu_to_microns [$bank_master getHeight]]
set channel $::env(CHANNEL_WIDTH)
set stack_gap [snap $::env(MACRO_STACK_GAP) 0.048]

# Width beyond the bank block is shared between the west (intake) and east
# (release) regions in the ratio of their nominal widths.
set spare [expr {$core_right - $core_left - 4 * $bank_width - 2 * $channel}]
set west [expr {$spare * $::env(WEST_REGION) / ($::env(WEST_REGION) + $::env(EAST_REGION))}]

set x0 [snap [expr {$core_left + $west}] 0.432]
set x1 [snap [expr {$x0 + $bank_width + $channel}] 0.432]
set x2 [expr {$x1 + $bank_width}]
set x3 [snap [expr {$x2 + $bank_width + $channel}] 0.432]
set columns [dict create 0 [list $x0 MY] 1 [list $x1 R0] 2 [list $x2 MY] 3 [list $x3 R0]]

dict for {index column} $columns {
  lassign $column x orientation
  set y $core_bottom
  foreach inst [dict get $banks $index] {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    set y [expr {$y + $bank_height + $stack_gap}]
  }
}

# NORTH STRIP
# The slot table pair sits on top of bank 1 with its pins facing out of the
# pair, and the descriptor SRAM on top of bank 2 with its pins towards
# channel B, in the middle of the scheduler and reorder-ring logic.
set strip_bottom [expr {$core_bottom + 2 * ($bank_height + $stack_gap)}]
set slots [masters_of fakeram7_64x28]
set slot_master [[ord::get_db] findMaster fakeram7_64x28]
set slot_width [ord::dbu_to_microns [$slot_master getWidth]]
if {[llength $slots] != 2} {
  error "expected two fakeram7_64x28, found [llength $slots]"
}
set slot_x [snap [expr {$x1 + $bank_width / 2 - $slot_width}] 0.054]
place_macro -macro_name [[lindex $slots 0] getName] -location [list $slot_x $strip_bottom] -orientation R0 -exact
place_macro -macro_name [[lindex $slots 1] getName] -location [list [expr {$slot_x + $slot_width}] $strip_bottom] -orientation MY -exact

set descriptors [masters_of fakeram_32x46]
set descriptor_master [[ord::get_db] findMaster fakeram_32x46]
if {[llength $descriptors] != 1} {
  error "expected one fakeram_32x46, found [llength $descriptors]"
}
set descriptor_x [snap [expr {$x2 + $bank_width - [ord::dbu_to_microns [$descriptor_master getWidth]]}] 0.054]
place_macro -macro_name [[lindex $descriptors 0] getName] -location [list $descriptor_x $strip_bottom] -orientation MY -exact

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# KEEP-OUTS
# Rows are cut under every macro and for a halo around it, so no cell lands
# against an SRAM's pins or its supply stripes.
cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

# PIN-SIDE KEEP-OUT
# In front of each macro's pin face the rows are cut MACRO_PIN_KEEPOUT deep,
# so the router can bring every M4 pin out and turn it before the first cells.
# The face is the macro edge nearest its signal pins.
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
  set x [expr {$x / $pins}]
  set y [expr {$y / $pins}]
  set distances [list west [expr {$x - [$box xMin]}] east [expr {[$box xMax] - $x}] \
                   south [expr {$y - [$box yMin]}] north [expr {[$box yMax] - $y}]]
  return [lindex [lsort -real -stride 2 -index 1 $distances] 0]
}

proc pin_keepout {inst depth halo} {
  set box [$inst getBBox]
  switch [pin_face $inst] {
    west  { return [list [expr {[$box xMin] - $depth}] [expr {[$box yMin] - $halo}] [$box xMin] [expr {[$box yMax] + $halo}]] }
    east  { return [list [$box xMax] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $depth}] [expr {[$box yMax] + $halo}]] }
    south { return [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $depth}] [expr {[$box xMax] + $halo}] [$box yMin]] }
    north { return [list [expr {[$box xMin] - $halo}] [$box yMax] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $depth}]] }
  }
}

set pin_depth [ord::microns_to_dbu $::env(MACRO_PIN_KEEPOUT)]
set halo [ord::microns_to_dbu $::env(MACRO_HALO)]
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend keepouts [list [$inst getName] [pin_face $inst] {*}[pin_keepout $inst $pin_depth $halo]]
  }
}

# A row that crosses a keep-out is split into the whole sites on either side.
set cut 0
foreach keepout $keepouts {
  lassign $keepout name face left bottom right top
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] >= $right || [$box xMax] <= $left || [$box yMin] >= $top || [$box yMax] <= $bottom} continue
    lassign [$row getOrigin] x y
    set pitch [$row getSpacing]
    set west_sites [expr {max(0, ($left - $x) / $pitch)}]
    set east_start [expr {min([$row getSiteCount], ($right - $x + $pitch - 1) / $pitch)}]
    set east_sites [expr {[$row getSiteCount] - $east_start}]
    set row_args [list [$row getSite] [$row getOrient] [$row getDirection]]
    set row_name [$row getName]
    odb::dbRow_destroy $row
    lassign $row_args site orient direction
    if {$west_sites > 0} {
      odb::dbRow_create $block ${row_name}_w $site $x $y $orient $direction $west_sites $pitch
    }
    if {$east_sites > 0} {
      odb::dbRow_create $block ${row_name}_e $site [expr {$x + $east_start * $pitch}] $y $orient $direction $east_sites $pitch
    }
    incr cut
  }
}
puts "$cut rows cut for the pin-side keep-outs of [llength $keepouts] macros"

set report [open $stage_dir/macros.rpt w]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $report [format "%-60s %-18s %-3s %8.3f %8.3f %8.3f %8.3f  pins %s" [$inst getName] [[$inst getMaster] getName] \
      [$inst getOrient] [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
      [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]] [pin_face $inst]]
  }
}
close $report
puts [exec cat $stage_dir/macros.rpt]

save_stage
