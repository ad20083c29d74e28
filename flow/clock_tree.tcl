# TREE QUERIES
# A node of the tree is a buffer or clock gate on a clock net whose output
# drives something; anything else on a clock net is a sink or a dummy load.
proc node_output {iterm} {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {![string match BUF* $master] && ![string match ICG* $master]} {
    return ""
  }
  if {[[$iterm getMTerm] getName] ni {A CLK}} {
    return ""
  }
  foreach pin [$inst getITerms] {
    if {[$pin isOutputSignal] && [$pin getNet] ne "NULL" && [llength [[$pin getNet] getITerms]] > 1} {
      return [$pin getNet]
    }
  }
  return ""
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# SKEW BALANCING
# Each node of the tree learns the latest arrival below it. Walking down from
# the root, a node whose whole subtree is early gets its delay once, at its
# own input, so that one buffer serves a gated subtree or a branch of the
# free tree rather than each of its leaves.
proc sink_arrivals {} {
  set arrivals [dict create]
  foreach pin [all_registers -clock clk -clock_pins] {
    dict set arrivals [sta::sta_to_db_pin $pin] [get_property $pin arrival_max_rise]
  }
  return $arrivals
}

proc subtree_latest {net} {
  set latest ""
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set output [node_output $iterm]
    if {$output ne ""} {
      set arrival [subtree_latest $output]
      if {$arrival ne ""} {
        dict set ::node_latest $iterm $arrival
      }
    } elseif {[dict exists $::arrivals $iterm]} {
      set arrival [dict get $::arrivals $iterm]
    } else {
      continue
    }
    if {$arrival ne "" && ($latest eq "" || $arrival > $latest)} {
      set latest $arrival
    }
  }
  return $latest
}

# A chain of buffers from the net, the last one sized for the pins that
# move behind it.
proc delay_pins {net pins stages reason} {
  set block [ord::get_db_block]
  lassign [[lindex $pins 0] getAvgXY] found x y
  set feed $net
  for {set stage 0} {$stage < $stages} {incr stage} {
    set size [expr {$stage == $stages - 1 && [llength $pins] > 4 ? 8 : 4}]
    set master [[ord::get_db] findMaster BUFx${size}_ASAP7_75t_$::primary_vt]
    set index [incr ::delay_buffers]
    set buffer [odb::dbInst_create $block $master clock_delay_$index]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $feed
    set feed [odb::dbNet_create $block clock_delay_net_$index]
    $feed setSigType CLOCK
    [$buffer findITerm Y] connect $feed
    lappend ::delay_reasons [list clock_delay_$index $reason]
  }
  foreach pin $pins {
    $pin disconnect
    $pin connect $feed
  }
}

proc stages_for {need stage_delay} {
  return [expr {int($need / $stage_delay)}]
}

# Sinks that hang directly on a branch net, beside further nodes, share one
# chain of their own when they are early.
proc balance {net credit round} {
  set early {}
  set early_latest ""
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[dict exists $::node_latest $iterm]} {
      set output [node_output $iterm]
      set latest [dict get $::node_latest $iterm]
      set stages [stages_for [expr {$::target - $latest - $credit}] $::stage_delay]
      set added $credit
      if {$stages > 0} {
        delay_pins $net [list $iterm] $stages [format "round %d: %s, latest sink below it %.1f ps, target %.1f" \
          $round [[$iterm getInst] getName] $latest $::target]
        set added [expr {$credit + $stages * $::stage_delay}]
        incr ::delayed
      }
      balance $output $added $round
    } elseif {[dict exists $::arrivals $iterm]} {
      set arrival [dict get $::arrivals $iterm]
      if {[stages_for [expr {$::target - $arrival - $credit}] $::sink_stage_delay] > 0} {
        lappend early $iterm
        if {$early_latest eq "" || $arrival > $early_latest} {
          set early_latest $arrival
        }
      }
    }
  }
  if {[llength $early]} {
    set stages [stages_for [expr {$::target - $early_latest - $credit}] $::sink_stage_delay]
    if {$stages > 0} {
      delay_pins $net $early $stages [format "round %d: %d sinks on %s, latest %.1f ps, target %.1f" \
        $round [llength $early] [$net getName] $early_latest $::target]
      incr ::delayed
    }
  }
}
