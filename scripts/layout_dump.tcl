# Usage: DB=stage.odb OUT=insts.txt openroad -exit scripts/layout_dump.tcl
read_db $::env(DB)
set block [ord::get_db_block]
set out [open $::env(OUT) w]

# OUTLINE
set die [$block getDieArea]
set core [$block getCoreArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax] [$block getDefUnits]"
puts $out "core [$core xMin] [$core yMin] [$core xMax] [$core yMax]"

# INSTANCES
# A register or SRAM keeps its unit path after flat synthesis. Other gates
# are labelled further down, and buffers that the tools inserted only carry a
# label through the walk and are drawn as their own class.
set cells {}
set frontier {}
set spares 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {$type eq "CORE_SPACER" || [string match "CORE_WELLTAP*" $type] || [string match "ENDCAP*" $type]} {
    continue
  }

  set name [$inst getName]
  set box [$inst getBBox]
  set coordinates "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  if {[$master isBlock]} {
    puts $out "macro $coordinates [string map {\\ {}} $name]"
    if {[regexp {^(u_[a-z0-9_]+)\.} $name -> unit]} {
      set label([$inst getId]) $unit
      lappend frontier $inst
    }
    continue
  }
  if {[regexp {^spare_([^_]+)} $name -> cluster]} {
    puts $out "spare $coordinates $cluster"
    incr spares
    continue
  }

  set id [$inst getId]
  lappend cells $inst
  set object($id) $inst
  set place($id) $coordinates
  if {[regexp {^(u_[a-z0-9_]+)\.} $name -> unit]} {
    set label($id) $unit
    set seed($id) 1
    lappend frontier $inst
  } elseif {[regexp {^_[0-9]+_$} $name]} {
    set logic($id) 1
  } elseif {[regexp {\$_[A-Z0-9_]+$} $name]} {
    set logic($id) 1
    set register($id) 1
  }
}

# UNIT WALK
# Breadth-first over signal nets from the named registers. A gate takes the
# unit that most of its already labelled neighbours have. Clock and supply
# nets are skipped, and so are nets above the fanout limit, because the
# scan enable and reset trees would otherwise join every unit. A register
# named after a top-level wire is the output register of the unit that
# drives it, so it is labelled from its D net only.
set fanout_limit 32
set waves 0
set walk_start [clock milliseconds]
while {[llength $frontier] > 0} {
  array unset votes
  foreach inst $frontier {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      set net_id [$net getId]
      if {[info exists visited($net_id)]} {
        continue
      }
      set visited($net_id) 1
      if {[$net getSigType] ne "SIGNAL"} {
        continue
      }
      set members [$net getITerms]
      if {[llength $members] > $fanout_limit} {
        continue
      }

      set ids {}
      array unset tally
      foreach member $members {
        set id [[$member getInst] getId]
        if {[info exists label($id)]} {
          incr tally($label($id))
        } elseif {[info exists register($id)]} {
          if {[[$member getMTerm] getName] eq "D"} {
            lappend ids $id
          }
        } elseif {[info exists object($id)]} {
          lappend ids $id
        }
      }
      foreach id $ids {
        foreach {unit count} [array get tally] {
          if {[info exists votes($id,$unit)]} {
            incr votes($id,$unit) $count
          } else {
            set votes($id,$unit) $count
          }
        }
      }
    }
  }

  array unset best
  foreach key [lsort [array names votes]] {
    lassign [split $key ,] id unit
    if {![info exists best($id)] || $votes($key) > [lindex $best($id) 1]} {
      set best($id) [list $unit $votes($key)]
    }
  }
  set frontier {}
  foreach id [array names best] {
    set label($id) [lindex $best($id) 0]
    lappend frontier $object($id)
  }
  incr waves
}
puts "unit walk: $waves waves, [expr {[clock milliseconds] - $walk_start}] ms"

# CELLS
# Inserted buffers on a clock net form the clock tree, the rest are repair,
# port, scan and rel_tready buffers.
set counts [dict create]
foreach inst $cells {
  set id [$inst getId]
  if {[info exists seed($id)] || ([info exists logic($id)] && [info exists label($id)])} {
    set class $label($id)
  } elseif {[info exists logic($id)]} {
    set class unassigned
  } else {
    set class buffer
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        set class clock
        break
      }
    }
  }
  dict incr counts $class
  puts $out "cell $place($id) $class"
}
puts $out "end [llength $cells] $spares"
close $out

foreach class [lsort [dict keys $counts]] {
  puts [format "%-12s %6d" $class [dict get $counts $class]]
}
puts "spare cells  $spares"
