source $::env(FLOW_DIR)/setup.tcl
load_stage
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints $::env(FLOW_DIR)/constraints/func.sdc
set_propagated_clock [all_clocks]

# The M2 and M3 strips along the macro faces served the router only; the
# database, DEF and GDS carry no routing obstruction of the flow's own.
source $::env(FLOW_DIR)/keepouts.tcl
remove_macro_face_keepouts $block

# DATABASE, NETLIST AND CONSTRAINTS
# Written before extraction, which drops the router's patches.
save_stage
write_def $stage_dir/$design.def
write_verilog $stage_dir/$design.v
file copy -force $::env(FLOW_DIR)/constraints/func.sdc $stage_dir/$design.sdc

# GDS
# KLayout finds the LEFs from its technology file, so a run-time copy of the
# kit's names them by absolute path. The fakeram macros have no layout and
# stay empty cells.
set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt $::env(VT_LIST) {
  lappend lefs $platform/lef/asap7sc7p5t_28_[string map {VT ""} $vt]_1x_220121a.lef
}
foreach macro $::env(MACROS) {
  lappend lefs $platform/lef/$macro.lef
}
set technology [open $platform/KLayout/asap7.lyt]
set text [read $technology]
close $technology
set lef_files [join [lmap lef $lefs {string cat "<lef-files>$lef</lef-files>"}] ""]
regsub {<lef-files>[^<]*</lef-files>} $text $lef_files text
set technology [open $stage_dir/klayout.lyt w]
puts -nonewline $technology $text
close $technology

set cell_layouts {}
foreach vt $::env(VT_LIST) {
  lappend cell_layouts $platform/gds/asap7sc7p5t_28_[string map {VT ""} $vt]_220121a.gds
}
set ::env(GDS_ALLOW_EMPTY) {fakeram.*}
exec klayout -zz -rd design_name=$design -rd in_def=$stage_dir/$design.def -rd in_files=[join $cell_layouts] \
  -rd seal_file= -rd layer_map= -rd out_file=$stage_dir/$design.gds -rd tech_file=$stage_dir/klayout.lyt \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr

# LAYOUT PICTURE
# Top-level wiring and cell outlines only, small enough for the run record.
set picture {
import sys
import klayout.db as db
import klayout.lay as lay
view = lay.LayoutView()
view.load_layout(sys.argv[1], True)
view.max_hier_levels = 1
view.zoom_fit()
view.save_image(sys.argv[2], 640, 420)
}
exec $::env(PYTHON_EXE) -c $picture $stage_dir/$design.gds $stage_dir/$design.png >@ stdout 2>@ stderr

# FINAL TIMING
# Extracted at each corner from the kit's rules, for the stage record only.
set_via_resistances
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $stage_dir/$design.spef
foreach scene {slow fast} {
  read_spef -corner $scene $stage_dir/$design.spef
}
set summary [open $stage_dir/summary.rpt w]
foreach scene {slow fast} {
  foreach side {max min} {
    set wns [expr {1e12 * [sta::worst_slack_scene [sta::find_scene $scene] $side]}]
    set tns [expr {1e12 * [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] $side]}]
    puts $summary [format "%s_%s_wns_ps %.1f\n%s_%s_tns_ps %.1f" $scene $side $wns $scene $side $tns]
  }
}
puts $summary "gds_bytes [file size $stage_dir/$design.gds]"
puts $summary "png_bytes [file size $stage_dir/$design.png]"
close $summary
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -digits 1 > $stage_dir/worst_paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 -digits 1 >> $stage_dir/worst_paths.rpt
report_clock_skew -setup -digits 1 > $stage_dir/skew.rpt
puts [exec cat $stage_dir/summary.rpt]
