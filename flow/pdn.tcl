source $::env(FLOW_DIR)/setup.tcl
load_stage
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# SUPPLIES
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, the kit's M5 and M6 mesh, then M7 straps and a dense
# M8/M9 mesh that spreads the bump current. The bump share of the drop budget
# (2.0%) is spent in M8 and M9, so they are sized over the whole block, not
# in patches. M7 straps are sparse because M7 still routes signals.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
# The M6 offset of 2.561 um (32 M6 tracks above 0.513 um) puts two M6 rows
# of each net across each 6 um slot-table SRAM. At 2.433 um VSS gets only one
# row there.
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 2.561
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 1.0

# The default via arrays break the deck's cut spacing above M6, so the M6-M7
# and M8-M9 arrays get wider cut pitches.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRIDS
# Every SRAM has its supply stripes on M4. Six core M5 straps per net cross a
# bank SRAM, meet M6 about 15 times along it, and are dropped onto its stripes.
set bank_srams {}
set small_srams {}
foreach name $::env(MACROS) {
  set master [[ord::get_db] findMaster $name]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {$area < 1000} {
    lappend small_srams $name
  } else {
    lappend bank_srams $name
  }
}

define_pdn_grid -name sram -voltage_domains CORE -macro -cells $bank_srams \
  -orient {R0 R180 MX MY} -halo [lrepeat 4 $::env(MACRO_HALO)]
add_pdn_connect -grid sram -layers {M4 M5}

# The core mesh crosses the SRAMs under 1,000 um2 (the slot tables and the
# descriptor SRAM) with one to three M5 straps per net, which meet M6 two or
# three times there. Their whole current then passed a few M5-M6 vias and ran
# up to 2 um along the 96 nm stripes. Over these SRAMs the core M5 straps give
# way to the same straps at a fifth of the pitch.
define_pdn_grid -name small_sram -voltage_domains CORE -macro -cells $small_srams \
  -orient {R0 R180 MX MY} -halo [lrepeat 4 $::env(MACRO_HALO)]
add_pdn_stripe -grid small_sram -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3 -extend_to_boundary
add_pdn_connect -grid small_sram -layers {M4 M5}
add_pdn_connect -grid small_sram -layers {M5 M6}

pdngen

# EDGE VIAS OF THE SMALL SRAMS
# Where a core M6 strap crosses the edge of a small SRAM, the SRAM's own M5
# straps end on it and pdngen drops a partial via with square cuts, which the
# deck rejects (a V5 cut must be as wide as its M6 strap). Those straps are
# carried across the whole M6 strap and get the full via of their other
# crossings, so the SRAM keeps that row of connections.
foreach name {VDD VSS} {
  set m6_straps {}
  set full_vias {}
  set partial_vias {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL" || [[[$via getViaParams] getBottomLayer] getName] ne "M5"} continue
        set centre [expr {([$box xMin] + [$box xMax]) / 2}]
        if {[[$via getViaParams] getYCutSize] == [$box getDY]} { ;# cuts span the strap
          dict set full_vias $centre $via
        } else {
          lappend partial_vias [list $swire $box $centre]
        }
      } elseif {[[$box getTechLayer] getName] eq "M6"} {
        lappend m6_straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach partial $partial_vias {
    lassign $partial swire box centre
    set middle [expr {([$box yMin] + [$box yMax]) / 2}]
    set crossing {}
    foreach strap $m6_straps {
      lassign $strap x0 y0 x1 y1
      if {$x0 <= $centre && $centre <= $x1 && $y0 <= $middle && $middle <= $y1} {
        set crossing [list $y0 $y1]
      }
    }
    if {$crossing eq "" || ![dict exists $full_vias $centre]} {
      error "$name: no M6 strap or full via for the partial M5-M6 via at [$box xMin] [$box yMin]"
    }
    lassign $crossing bottom top
    set type [$box getWireShapeType]
    odb::dbSBox_create $swire [$tech findLayer M5] [$box xMin] $bottom [$box xMax] $top $type
    odb::dbSBox_destroy $box
    odb::dbSBox_create $swire [dict get $full_vias $centre] $centre [expr {($bottom + $top) / 2}] $type
  }
}

# BUMPS
# A checkerboard of VDD and VSS bumps, centred on the die. Each bump feeds the
# M9 straps of its own net under its pad; those points are the supply
# sources for drop analysis.
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
set pitch $::env(BUMP_PITCH)
set half_pad [expr {$::env(BUMP_SIZE) / 2.0}]
set columns [expr {int(($die_width - 2 * $half_pad) / $pitch)}]
set rows [expr {int(($die_height - 2 * $half_pad) / $pitch)}]
set first_x [expr {($die_width - $columns * $pitch) / 2.0}]
set first_y [expr {($die_height - $rows * $pitch) / 2.0}]

proc m9_straps {net_name} {
  set centres {}
  set net [[ord::get_db_block] findNet $net_name]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      lappend centres [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
    }
  }
  return $centres
}
set straps [dict create VDD [m9_straps VDD] VSS [m9_straps VSS]]

set bumps [open $stage_dir/bumps.txt w]
set sources [open $stage_dir/sources.txt w]
for {set column 0} {$column <= $columns} {incr column} {
  for {set row 0} {$row <= $rows} {incr row} {
    set x [expr {$first_x + $column * $pitch}]
    set y [expr {$first_y + $row * $pitch}]
    set net [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
    puts $bumps [format "%s %.3f %.3f" $net $x $y]
    set fed 0
    foreach strap [dict get $straps $net] {
      lassign $strap strap_x bottom top
      if {abs($strap_x - $x) <= $half_pad && $y >= $bottom && $y <= $top} {
        puts $sources [format "%s M9 %.3f %.3f" $net $strap_x $y]
        incr fed
      }
    }
    if {$fed == 0} {
      error "bump $net at $x $y lies over no M9 strap of its net"
    }
  }
}
close $bumps
close $sources

save_stage
