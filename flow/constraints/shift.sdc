# CLOCKS
# Scan shift runs both clocks at 100 MHz.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Scan shift: every scan flop takes its scan input and every clock gate is
# held open.
set_case_analysis 1 [get_ports scan_en]

# VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have one typical view for every corner, so they carry twice the
# cells' derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_256x256 */fakeram7_64x28 */fakeram_32x46}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_256x256 */fakeram7_64x28 */fakeram_32x46}]

# PORT ENVIRONMENT
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# DESIGN RULES
# Wide nets are split before routing: one buffer over 70 loads in 18 x 21 um
# kept its far pins above the slew limit once routed on M2 and M3.
set_max_fanout 32 [current_design]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# CLK: FUNCTIONAL PORTS
# The tester drives and strobes them at 40% of the shift period.
set core_in [get_ports {in_valid in_data[*] in_last in_seq[*] in_die[*] in_pass in_tag[*] in_offset[*] rel_tready chn_die_ready[*] rst_n}]
set core_out [get_ports {in_ready rel_tvalid rel_tdata[*] rel_tlast rel_tuser[*] cred_valid cred_seq[*] chn_issue_valid chn_issue_die[*] chn_issue_seq[*] chn_issue_tag[*] chn_issue_offset[*] chn_issue_vref[*] chn_issue_mode[*]}]
set_input_delay {*}$core -max 4000 $core_in
set_input_delay {*}$core -min 0 $core_in
set_output_delay {*}$core -max 4000 $core_out
set_output_delay {*}$core -min 0 $core_out

# CLK: SCAN CHAINS 0 TO 14
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core -max 4000 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 4000 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out

# RING_CLK: RING AND SCAN CHAIN 15
# The ring reset also feeds the core's reset synchronizer, a crossing bounded
# at 1000 ps below, so it keeps its functional 400 ps budget.
set_input_delay {*}$ring -max 400 [get_ports ring_rst_n]
set_input_delay {*}$ring -min 0 [get_ports ring_rst_n]
set ring_in [get_ports {ring_in_valid ring_in_data[*] scan_in[15]}]
set ring_out [get_ports {ring_out_valid ring_out_data[*] scan_out[15]}]
set_input_delay {*}$ring -max 4000 $ring_in
set_input_delay {*}$ring -min 0 $ring_in
set_output_delay {*}$ring -max 4000 $ring_out
set_output_delay {*}$ring -min 0 $ring_out

# CROSSINGS
# clk and ring_clk stay asynchronous in shift, and no scan chain crosses.
# Every functional path between them ends on a synchronizer or carries
# handshake data, which is launched with its request or acknowledge and first
# sampled two receiving-clock edges after that strobe is caught. The 1000 ps
# bound is shorter than that, so hold is not checked.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk] 1000
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk] 1000
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
