set design $::env(DESIGN)
set platform $::env(PLATFORM_DIR)
set stage_dir $::env(STAGE_DIR)
set primary_vt [string map {VT ""} [lindex $::env(VT_LIST) 0]]

set_thread_count $::env(THREADS)

# The kit's fast RVT view has XOR arcs that its slow view lacks, and some
# views put timing groups on outputs.
suppress_message STA 1111
suppress_message STA 1212

# LEF
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(VT_LIST) {
  read_lef $platform/lef/asap7sc7p5t_28_[string map {VT ""} $vt]_1x_220121a.lef
}
foreach macro $::env(MACROS) {
  read_lef $platform/lef/$macro.lef
}

# CORNERS
# Cell views first, so that the session's units are the kit's ps and fF.
set corner_views {slow SS fast FF typical TT}
define_corners {*}$::env(FLOW_CORNERS)
foreach corner $::env(FLOW_CORNERS) {
  set view [dict get $corner_views $corner]
  foreach vt $::env(VT_LIST) {
    set tag [string map {VT ""} $vt]
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
      read_liberty -corner $corner $::env(LIB_DIR)/asap7sc7p5t_${group}_${tag}VT_${view}_nldm_${date}.lib
    }
  }
  # The SRAMs have a single view, which every corner reads.
  foreach macro $::env(MACROS) {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
  }
}

# DESIGN SETTINGS
# The kit's correlated wire values up to M7. M8 and M9 carry only supply
# straps and get the extraction rules' resistance, which drop analysis needs.
# Signals route on M2 to M7, the clock tree from M5 up.
proc design_settings {} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  set_wire_rc -clock -layer $::env(CLOCK_LAYER)
  set_dont_use $::env(DONT_USE_CELLS)
}

# VIA RESISTANCE
# The kit's technology LEF gives its cut layers no resistance. The
# platform's own values (set_layer_rc -via in its setRC.tcl, in kilohms a
# cut) are put on the cut layers before each extraction, as sign-off's
# extraction does. On run 18's database the SPEF came out the same with and
# without them (the channel B data leaf: 84 resistors, 5,293.7 ohm), so the
# extraction rules already carry the vias.
proc via_resistances {} {
  set file [open $::env(PLATFORM_DIR)/setRC.tcl]
  set text [read $file]
  close $file
  set found [dict create]
  foreach {line layer kohms} [regexp -all -inline -line {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $text] {
    dict set found $layer [expr {1000.0 * $kohms}]
  }
  foreach layer {V1 V2 V3 V4 V5 V6 V7 V8} {
    if {![dict exists $found $layer]} {
      error "the platform's setRC.tcl gives no resistance for $layer"
    }
  }
  return $found
}

proc set_via_resistances {} {
  dict for {layer ohms} [via_resistances] {
    set cut [[ord::get_db_tech] findLayer $layer]
    if {$cut eq "NULL"} {
      error "the technology has no cut layer $layer"
    }
    $cut setResistance $ohms
  }
}

# STAGE DATABASE
proc load_stage {} {
  read_db $::env(INPUT)
  design_settings
  set_routing_layers \
    -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
}

proc save_stage {} {
  set name $::env(STAGE_DIR)/$::env(DESIGN)
  write_db $name.odb.partial
  file rename -force $name.odb.partial $name.odb
}

# FLOORPLAN QUERIES
proc ports_like {args} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $args {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

# The flops that take a port's data, or drive it, within five cells of the
# pin (port buffer, wire buffers, reset gate, output inverter).
proc port_registers {bterm} {
  set found {}
  set nets [list [$bterm getNet]]
  set forward [expr {[$bterm getIoType] eq "INPUT"}]
  for {set depth 0} {$depth < 6 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {$forward != [$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[string match DFF* [[$inst getMaster] getName]] || [string match SDF* [[$inst getMaster] getName]]} {
          lappend found $inst
          continue
        }
        foreach other [$inst getITerms] {
          if {[$other getNet] eq "NULL" || [$other getNet] eq $net} continue
          if {($forward && [$other isOutputSignal]) || (!$forward && [$other isInputSignal])} {
            lappend next [$other getNet]
          }
        }
      }
    }
    set nets $next
  }
  return [lsort -unique $found]
}

# The two bank channels' centre lines, A then B, from the bank SRAMs' places.
proc channel_mouths {} {
  set columns {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_256x256"} {
      set box [$inst getBBox]
      dict set columns [$box xMin] [$box xMax]
    }
  }
  set edges [lsort -integer [dict keys $columns]]
  set mouths {}
  foreach left {1 3} {
    set west_edge [dict get $columns [lindex $edges [expr {$left - 1}]]]
    set east_edge [lindex $edges $left]
    lappend mouths [ord::dbu_to_microns [expr {($west_edge + $east_edge) / 2}]]
  }
  return $mouths
}

# clk and rst_n side by side on M5 tracks, on the south die edge at x.
proc place_root_pins {x} {
  set pitch 0.048
  set offset 0.012
  set track [expr {round(($x - $offset) / $pitch) * $pitch + $offset}]
  place_pin -pin_name clk -layer $::env(PIN_LAYER_V) -location [list $track 0] -pin_size {0.024 0.5} -force_to_die_boundary
  place_pin -pin_name rst_n -layer $::env(PIN_LAYER_V) -location [list [expr {$track + 4 * $pitch}] 0] -pin_size {0.024 0.5} -force_to_die_boundary
}

# CONSTRAINTS
# A name that matches nothing is an error here, not a warning: OpenSTA would
# silently drop the constraint.
proc read_constraints {sdc} {
  utl::teeStringBegin
  read_sdc $sdc
  set messages [utl::teeStringEnd]
  set misses [regexp -all -inline -line {^.*STA-03(?:49|6[0-9]|7[0-9]).*$} $messages]
  if {[llength $misses]} {
    error "$sdc names objects that do not exist:\n[join $misses \n]"
  }
}
