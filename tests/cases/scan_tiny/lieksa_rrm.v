// Hand-written stitched netlist with the top's ports, for the scan shift check.
module lieksa_rrm (
  input  clk,
  input  rst_n,
  input  ring_clk,
  input  ring_rst_n,
  input  in_valid,
  output in_ready,
  input  [511:0] in_data,
  input  in_last,
  input  [15:0] in_seq,
  input  [5:0] in_die,
  input  in_pass,
  input  [15:0] in_tag,
  input  [7:0] in_offset,
  output rel_tvalid,
  input  rel_tready,
  output [511:0] rel_tdata,
  output rel_tlast,
  output [46:0] rel_tuser,
  output cred_valid,
  output [15:0] cred_seq,
  input  [63:0] chn_die_ready,
  output chn_issue_valid,
  output [5:0] chn_issue_die,
  output [15:0] chn_issue_seq,
  output [15:0] chn_issue_tag,
  output [7:0] chn_issue_offset,
  output [7:0] chn_issue_vref,
  output [1:0] chn_issue_mode,
  input  ring_in_valid,
  input  [7:0] ring_in_data,
  output ring_out_valid,
  output [7:0] ring_out_data,
  input  scan_en,
  input  [15:0] scan_in,
  output [15:0] scan_out
);
  wire clk_root;
  wire clk_leaf;
  wire clk_gated;
  wire q1_0, q2_0, q2_1, q3_0, q4_0, q4_0_n, q5_0, q15_0, q15_1, d_hold;

  assign in_ready = 1'b0;
  assign ring_out_valid = 1'b0;

  TAPCELL_ASAP7_75t_R tap_0 ();
  BUFx2_ASAP7_75t_R clkbuf_0 (.A(clk), .Y(clk_root));
  BUFx2_ASAP7_75t_R clkbuf_1 (.A(clk_root), .Y(clk_leaf));
  ICGx1_ASAP7_75t_R gate_0 (.CLK(clk), .ENA(1'b0), .SE(scan_en), .GCLK(clk_gated));
  DFFHQNx1_ASAP7_75t_R hold_0 (.CLK(clk), .D(in_valid), .QN(d_hold));

  SDFHx1_ASAP7_75t_R c0_0 (.CLK(clk), .D(d_hold), .SE(scan_en), .SI(scan_in[0]), .QN(scan_out[0]));

  SDFHx1_ASAP7_75t_R c1_0 (.CLK(clk), .D(in_valid), .SE(scan_en), .SI(scan_in[1]), .QN(q1_0));
  SDFHx2_ASAP7_75t_L c1_1 (.CLK(clk), .D(q1_0), .SE(scan_en), .SI(q1_0), .QN(scan_out[1]));

  SDFHx1_ASAP7_75t_R c2_0 (.CLK(clk), .D(in_last), .SE(scan_en), .SI(scan_in[2]), .QN(q2_0));
  SDFHx1_ASAP7_75t_SL c2_1 (.CLK(clk_leaf), .D(q2_0), .SE(scan_en), .SI(q2_0), .QN(q2_1));
  SDFHx1_ASAP7_75t_R c2_2 (.CLK(clk_leaf), .D(1'b0), .SE(scan_en), .SI(q2_1), .QN(scan_out[2]));

  SDFHx1_ASAP7_75t_R c3_0 (.CLK(clk_gated), .D(in_pass), .SE(scan_en), .SI(scan_in[3]), .QN(q3_0));
  SDFHx3_ASAP7_75t_R c3_1 (.CLK(clk_gated), .D(q3_0), .SE(scan_en), .SI(q3_0), .QN(scan_out[3]));

  SDFHx1_ASAP7_75t_R c4_0 (.CLK(clk_root), .D(in_valid), .SE(scan_en), .SI(scan_in[4]), .QN(q4_0));
  INVx1_ASAP7_75t_SL inv_4 (.A(q4_0), .Y(q4_0_n));
  SDFHx1_ASAP7_75t_R c4_1 (.CLK(clk_root), .D(q4_0), .SE(scan_en), .SI(q4_0_n), .QN(scan_out[4]));

  SDFHx4_ASAP7_75t_R c5_0 (.CLK(clk), .D(in_valid), .SE(scan_en), .SI(scan_in[5]), .QN(q5_0));
  BUFx2_ASAP7_75t_R buf_5 (.A(q5_0), .Y(scan_out[5]));

  SDFHx1_ASAP7_75t_L c6_0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[6]), .QN(scan_out[6]));
  SDFHx2_ASAP7_75t_SL c7_0 (.CLK(clk), .D(1'b1), .SE(scan_en), .SI(scan_in[7]), .QN(scan_out[7]));
  SDFHx1_ASAP7_75t_R c8_0 (.CLK(clk), .D(in_die[0]), .SE(scan_en), .SI(scan_in[8]), .QN(scan_out[8]));
  SDFHx1_ASAP7_75t_R c9_0 (.CLK(clk_leaf), .D(in_die[1]), .SE(scan_en), .SI(scan_in[9]), .QN(scan_out[9]));
  SDFHx1_ASAP7_75t_R c10_0 (.CLK(clk), .D(in_die[2]), .SE(scan_en), .SI(scan_in[10]), .QN(scan_out[10]));
  SDFHx1_ASAP7_75t_R c11_0 (.CLK(clk), .D(in_die[3]), .SE(scan_en), .SI(scan_in[11]), .QN(scan_out[11]));
  SDFHx1_ASAP7_75t_R c12_0 (.CLK(clk), .D(in_die[4]), .SE(scan_en), .SI(scan_in[12]), .QN(scan_out[12]));
  SDFHx1_ASAP7_75t_R c13_0 (.CLK(clk), .D(in_die[5]), .SE(scan_en), .SI(scan_in[13]), .QN(scan_out[13]));
  SDFHx1_ASAP7_75t_R c14_0 (.CLK(clk), .D(in_seq[0]), .SE(scan_en), .SI(scan_in[14]), .QN(scan_out[14]));

  SDFHx1_ASAP7_75t_R \u_ring.c15_0 (.CLK(ring_clk), .D(ring_in_valid), .SE(scan_en), .SI(scan_in[15]), .QN(q15_0));
  SDFHx1_ASAP7_75t_R \u_ring.c15_1 (.CLK(ring_clk), .D(q15_0), .SE(scan_en), .SI(q15_0), .QN(q15_1));
  SDFHx1_ASAP7_75t_R \u_ring.c15_2 (.CLK(ring_clk), .D(ring_in_data[0]), .SE(scan_en), .SI(q15_1), .QN(scan_out[15]));
endmodule
