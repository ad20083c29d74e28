# MACRO FACE KEEP-OUTS ON M2 AND M3
# Each fakeram macro obstructs M1 to M3 over its whole area, while its pins
# are on M4. Runs 31 and 33 each ended detailed routing with one M2 spacing
# marker on the west face of a bank SRAM: an unrelated net ran up the M3
# track 27 nm outside the face, and the M2 end of its via reached 13 nm from
# the macro's M2 obstruction (18 nm apart is the least, 25 nm at a line end).
# The router kept that marker through 42 iterations. A track whose wire is
# legal there can still carry an illegal via end, because the macro edge
# falls between the two limits.
#
# So every macro face gets a strip of routing obstruction on M2 and M3, at
# least KEEPOUT_WIDTH wide, whose outer edge lies 8 nm inside the wire of
# the last track it covers (the M3 tracks on west and east faces, the M2
# tracks on south and north faces). The first free track is then 36 nm
# further out: its wire keeps 35 nm and its via end about 30 nm from the
# strip, both over the 25 nm line-end limit. The strips are made before the
# first global route and taken out in the final stage, before the database,
# DEF and GDS are written.

set ::keepout_layers {M2 M3}
set ::keepout_width_um 0.1
set ::keepout_inset_nm 8

# Sorted track positions of LAYER in x (vertical layer) or y.
proc keepout_tracks {block layer axis} {
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  if {$grid eq "NULL"} {
    error "keep-outs: no track grid on $layer"
  }
  set tracks [lsort -integer -unique [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]]
  if {[llength $tracks] < 2} {
    error "keep-outs: no $axis tracks on $layer"
  }
  return $tracks
}

# The outer edge of a strip on the low side of COORD (west or south face):
# the highest track T with T + inset at least WIDTH below COORD gives T + inset.
proc keepout_edge_below {tracks coord width inset} {
  set edge ""
  foreach track $tracks {
    if {$track + $inset <= $coord - $width} {
      set edge [expr {$track + $inset}]
    } else {
      break
    }
  }
  if {$edge eq ""} {
    error "keep-outs: no track below $coord"
  }
  return $edge
}

# The outer edge on the high side (east or north face): the lowest track T
# with T - inset at least WIDTH above COORD gives T - inset.
proc keepout_edge_above {tracks coord width inset} {
  foreach track $tracks {
    if {$track - $inset >= $coord + $width} {
      return [expr {$track - $inset}]
    }
  }
  error "keep-outs: no track above $coord"
}

# The strips of every macro, as {layer xMin yMin xMax yMax} in database units.
proc macro_face_strips {block} {
  set dbu [$block getDbUnitsPerMicron]
  set width [expr {round($::keepout_width_um * $dbu)}]
  set inset [expr {round($::keepout_inset_nm * $dbu / 1000.0)}]
  set x_tracks [keepout_tracks $block M3 x]
  set y_tracks [keepout_tracks $block M2 y]
  set strips {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set west [keepout_edge_below $x_tracks [$box xMin] $width $inset]
    set east [keepout_edge_above $x_tracks [$box xMax] $width $inset]
    set south [keepout_edge_below $y_tracks [$box yMin] $width $inset]
    set north [keepout_edge_above $y_tracks [$box yMax] $width $inset]
    foreach layer $::keepout_layers {
      lappend strips [list $layer $west $south [$box xMin] $north]
      lappend strips [list $layer [$box xMax] $south $east $north]
      lappend strips [list $layer [$box xMin] $south [$box xMax] [$box yMin]]
      lappend strips [list $layer [$box xMin] [$box yMax] [$box xMax] $north]
    }
  }
  if {![llength $strips]} {
    error "keep-outs: no macro in the block"
  }
  return $strips
}

proc add_macro_face_keepouts {block} {
  set tech [ord::get_db_tech]
  set strips [macro_face_strips $block]
  foreach strip $strips {
    lassign $strip layer x1 y1 x2 y2
    odb::dbObstruction_create $block [$tech findLayer $layer] $x1 $y1 $x2 $y2
  }
  puts "keep-outs: [llength $strips] strips on $::keepout_layers along the macro faces"
}

# Removes exactly the strips that add_macro_face_keepouts made, and fails if
# any of them is missing.
proc remove_macro_face_keepouts {block} {
  set wanted [dict create]
  foreach strip [macro_face_strips $block] {
    dict set wanted $strip 1
  }
  set removed 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set key [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[dict exists $wanted $key]} {
      dict unset wanted $key
      odb::dbObstruction_destroy $obstruction
      incr removed
    }
  }
  if {[dict size $wanted] > 0} {
    error "keep-outs: [dict size $wanted] strips not found, such as [lindex [dict keys $wanted] 0]"
  }
  puts "keep-outs: $removed strips removed"
}
