yosys -import

set top $::env(DESIGN)
set out $::env(STAGE_DIR)
set vts $::env(VT_LIST)
set primary [string map {VT ""} [lindex $vts 0]]

# LIBRARIES
# Slow corner views; the first Vt listed gives flops, ties and buffers.
proc kit_libs {vt} {
  set tag [string map {VT ""} $vt]
  set names {}
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
    lappend names $::env(LIB_DIR)/asap7sc7p5t_${group}_${tag}VT_SS_nldm_${date}.lib
  }
  return $names
}

set cell_libs {}
foreach vt $vts {
  lappend cell_libs {*}[kit_libs $vt]
}
set flop_lib [lindex [kit_libs [lindex $vts 0]] end]

set dont_use {}
foreach pattern $::env(DONT_USE_CELLS) {
  lappend dont_use -dont_use $pattern
}

foreach lib $cell_libs {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}
foreach macro $::env(MACROS) {
  read_liberty -overwrite -setattr liberty_cell -lib $::env(PLATFORM_DIR)/lib/NLDM/$macro.lib
}

# ELABORATION
set params {}
foreach assignment $::env(SYNTH_PARAMS) {
  lappend params -G $assignment
}
read_slang -D SYNTHESIS --ignore-assertions --top $top {*}$params {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $top

# GENERIC SYNTHESIS
synth -flatten -top $top -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -purge

# Flops are named after the register they hold, which eases equivalence and scan.
splitnets
yosys rename -wire t:*DFF*

# MAPPING
# A synchronous reset stays the last gate before its flop, out of ABC's
# reach, so that the late and widely fanned-out rst_n does not sink into the
# next-state cones.
techmap -map $::env(FLOW_DIR)/sync_reset_map.v
if {$primary ne "L"} {
  foreach cell {AND2x2 OR2x2} {
    chtype -map ${cell}_ASAP7_75t_L ${cell}_ASAP7_75t_$primary t:${cell}_ASAP7_75t_L
  }
}
techmap
opt -fast

dfflibmap -liberty $flop_lib {*}$dont_use
opt

setundef -zero

set constraints $out/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_${primary}"
puts $file "set_load 3.9"
close $file

set script $out/abc.script
set file [open $script w]
puts $file "strash\ndch\nmap -B 0.9\ntopo\nstime -c\nbuffer -c\nupsize -c\ndnsize -c"
close $file

set liberty_args {}
foreach lib $cell_libs {
  lappend liberty_args -liberty $lib
}
abc -script $script {*}$liberty_args {*}$dont_use -constr $constraints -D $::env(CLOCK_PERIOD_PS)

splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_${primary} H -locell TIELOx1_ASAP7_75t_${primary} L
insbuf -buf BUFx2_ASAP7_75t_${primary} A Y

# REPORTS
tee -o $out/check.rpt check
set stat_libs {}
foreach lib $cell_libs {
  lappend stat_libs -liberty $lib
}
foreach macro $::env(MACROS) {
  lappend stat_libs -liberty $::env(PLATFORM_DIR)/lib/NLDM/$macro.lib
}
tee -o $out/stat.rpt stat {*}$stat_libs
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $out/$top.v
