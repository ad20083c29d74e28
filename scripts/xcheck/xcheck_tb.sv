`timescale 1ns/1ps
module xcheck_tb;

  localparam int RESET_CYCLES = 40;
  localparam int RUN_CYCLES = 300;

  // CLOCKS
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  always #0.5 clk = ~clk;
  always #5 ring_clk = ~ring_clk;

  // INPUTS
  // Valid, ready, reset and scan-enable inputs are held at idle levels. Every
  // other input is unknown for the whole run.
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         in_valid = 1'b0;
  logic         rel_tready = 1'b1;
  logic         ring_in_valid = 1'b0;
  logic         scan_en = 1'b0;
  logic [511:0] in_data = 'x;
  logic         in_last = 1'bx;
  logic [15:0]  in_seq = 'x;
  logic [5:0]   in_die = 'x;
  logic         in_pass = 1'bx;
  logic [15:0]  in_tag = 'x;
  logic [7:0]   in_offset = 'x;
  logic [63:0]  chn_die_ready = 'x;
  logic [7:0]   ring_in_data = 'x;
  logic [15:0]  scan_in = 'x;

  // OUTPUTS
  logic         in_ready;
  logic         rel_tvalid;
  logic [511:0] rel_tdata;
  logic         rel_tlast;
  logic [46:0]  rel_tuser;
  logic         cred_valid;
  logic [15:0]  cred_seq;
  logic         chn_issue_valid;
  logic [5:0]   chn_issue_die;
  logic [15:0]  chn_issue_seq;
  logic [15:0]  chn_issue_tag;
  logic [7:0]   chn_issue_offset;
  logic [7:0]   chn_issue_vref;
  logic [1:0]   chn_issue_mode;
  logic         ring_out_valid;
  logic [7:0]   ring_out_data;
  logic [15:0]  scan_out;

  lieksa_rrm dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .in_valid         (in_valid),
    .in_ready         (in_ready),
    .in_data          (in_data),
    .in_last          (in_last),
    .in_seq           (in_seq),
    .in_die           (in_die),
    .in_pass          (in_pass),
    .in_tag           (in_tag),
    .in_offset        (in_offset),
    .rel_tvalid       (rel_tvalid),
    .rel_tready       (rel_tready),
    .rel_tdata        (rel_tdata),
    .rel_tlast        (rel_tlast),
    .rel_tuser        (rel_tuser),
    .cred_valid       (cred_valid),
    .cred_seq         (cred_seq),
    .chn_die_ready    (chn_die_ready),
    .chn_issue_valid  (chn_issue_valid),
    .chn_issue_die    (chn_issue_die),
    .chn_issue_seq    (chn_issue_seq),
    .chn_issue_tag    (chn_issue_tag),
    .chn_issue_offset (chn_issue_offset),
    .chn_issue_vref   (chn_issue_vref),
    .chn_issue_mode   (chn_issue_mode),
    .ring_in_valid    (ring_in_valid),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_data    (ring_out_data),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // RESETS
  // The core reset acts from its second sampling edge and the ring reset from
  // its first, so checking starts once a full ring period has passed.
  logic checking = 1'b0;
  int   unknown = 0;
  int   samples = 0;

  initial begin
    $timeformat(-9, 1, " ns", 0);
    repeat (12) @(posedge clk);
    checking = 1'b1;
    repeat (RESET_CYCLES - 12) @(posedge clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (RUN_CYCLES) @(posedge clk);
    @(negedge clk);
    if (unknown == 0) begin
      $display("XCHECK PASS: 7 control outputs known at %0d samples up to %t", samples, $realtime);
      $finish;
    end
    $display("XCHECK FAIL: %0d unknown control output samples", unknown);
    $fatal(1);
  end

  // CHECK
  task automatic expect_known(input string name, input logic value);
    if ($isunknown(value)) begin
      unknown++;
      if (unknown <= 5) begin
        $display("XCHECK unknown %s at %t (rst_n %b, ring_rst_n %b)", name, $realtime, rst_n, ring_rst_n);
      end
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      samples++;
      expect_known("in_ready", in_ready);
      expect_known("rel_tvalid", rel_tvalid);
      expect_known("rel_tlast", rel_tlast);
      expect_known("cred_valid", cred_valid);
      expect_known("chn_issue_valid", chn_issue_valid);
      expect_known("ring_out_valid", ring_out_valid);
      for (int chain = 0; chain < 16; chain++) begin
        expect_known($sformatf("scan_out[%0d]", chain), scan_out[chain]);
      end
    end
  end

endmodule
