# The placed design must be fully constrained, its macros legal and every
# supply pin on the grid. Each returns one line for each failure.
proc flow_checks {} {
  return [concat [constraint_checks] [macro_checks] [supply_checks]]
}

# CONSTRAINTS
proc constraint_checks {} {
  set failures {}
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks -no_input_delay -no_output_delay
  set setup_report [utl::teeStringEnd]
  foreach line [split $setup_report \n] {
    if {[regexp {^Warning: There (?:is|are) \d+} $line]} {
      lappend failures "constraints: $line"
    }
  }
  return $failures
}

# MACROS
proc macro_checks {} {
  set block [ord::get_db_block]
  set failures {}
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set core [$block getCoreArea]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend failures "macro [$inst getName] is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend failures "macro [$inst getName] leaves the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      lappend failures "macro [$inst getName] is off the manufacturing grid"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {$other ne $inst
          && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
          && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend failures "macros [lsort [list [$inst getName] [$other getName]]] overlap"
      }
    }
  }
  return [lsort -unique $failures]
}

# SUPPLIES
# Every supply pin of every instance must be on its net: the pins expected
# from each master are counted against the pins the two nets hold.
proc supply_checks {} {
  set block [ord::get_db_block]
  set failures {}
  set expected 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![info exists supply_pins([$master getName])]} {
      set count 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
          incr count
        }
      }
      set supply_pins([$master getName]) $count
    }
    incr expected $supply_pins([$master getName])
  }
  set connected 0
  foreach net {VDD VSS} {
    incr connected [llength [[$block findNet $net] getITerms]]
  }
  if {$connected != $expected} {
    lappend failures "supplies: [expr {$expected - $connected}] supply pins are not on VDD or VSS"
  }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
      lappend failures "supply $net: $message"
    }
  }
  return $failures
}
