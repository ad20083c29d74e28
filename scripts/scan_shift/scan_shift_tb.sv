`timescale 1ns/1ps
module scan_shift_tb;

  `include "chains.svh"

  localparam int CHAINS = 16;
  localparam int EXTRA = 48;          // pattern bits beyond the longest chain
  localparam int RING_CHAIN = 15;

  function automatic int length(input int chain);
    return LENGTHS[32 * chain +: 32];
  endfunction

  // SHIFT MODE
  // Both clocks run at 10 ns in shift mode. Each clock is pulsed alone, so a
  // cell on the wrong clock holds while its chain moves.
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic scan_en = 1'b1;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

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

  lieksa_rrm dut (
    .clk              (clk),
    .rst_n            (1'b1),
    .ring_clk         (ring_clk),
    .ring_rst_n       (1'b1),
    .in_valid         (1'b0),
    .in_ready         (in_ready),
    .in_data          (512'd0),
    .in_last          (1'b0),
    .in_seq           (16'd0),
    .in_die           (6'd0),
    .in_pass          (1'b0),
    .in_tag           (16'd0),
    .in_offset        (8'd0),
    .rel_tvalid       (rel_tvalid),
    .rel_tready       (1'b0),
    .rel_tdata        (rel_tdata),
    .rel_tlast        (rel_tlast),
    .rel_tuser        (rel_tuser),
    .cred_valid       (cred_valid),
    .cred_seq         (cred_seq),
    .chn_die_ready    (64'd0),
    .chn_issue_valid  (chn_issue_valid),
    .chn_issue_die    (chn_issue_die),
    .chn_issue_seq    (chn_issue_seq),
    .chn_issue_tag    (chn_issue_tag),
    .chn_issue_offset (chn_issue_offset),
    .chn_issue_vref   (chn_issue_vref),
    .chn_issue_mode   (chn_issue_mode),
    .ring_in_valid    (1'b0),
    .ring_in_data     (8'd0),
    .ring_out_valid   (ring_out_valid),
    .ring_out_data    (ring_out_data),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // PATTERN AND CHECK
  // After edge s the bit shifted in before edge s - LENGTH + 1 is at the
  // output, inverted when the chain inverts. A chain one cell longer or
  // shorter than listed misses the random pattern.
  int errors = 0;
  int checked [CHAINS];

  task automatic shift(input bit ring);
    int steps;
    bit pattern [CHAINS][LONGEST + EXTRA];
    steps = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ((chain == RING_CHAIN) == ring) begin
        steps = (length(chain) + EXTRA > steps) ? length(chain) + EXTRA : steps;
      end
    end
    for (int step = 0; step < steps; step++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        pattern[chain][step] = 1'($urandom);
        scan_in[chain] = pattern[chain][step];
      end
      #5;
      if (ring) ring_clk = 1'b1; else clk = 1'b1;
      #5;
      if (ring) ring_clk = 1'b0; else clk = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if ((chain == RING_CHAIN) == ring && step >= length(chain) - 1) begin
          checked[chain]++;
          if (scan_out[chain] !== (pattern[chain][step - length(chain) + 1] ^ INVERT[chain])) begin
            errors++;
            if (errors <= 10) begin
              $display("SCAN chain %0d: scan_out %b after edge %0d, expected %b", chain, scan_out[chain], step,
                       pattern[chain][step - length(chain) + 1] ^ INVERT[chain]);
            end
          end
        end
      end
    end
  endtask

  initial begin
    $timeformat(-9, 0, " ns", 0);
    shift(1'b0);
    shift(1'b1);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (checked[chain] < EXTRA) begin
        errors++;
        $display("SCAN chain %0d: only %0d bits checked", chain, checked[chain]);
      end
    end
    if (errors == 0) begin
      $display("SCAN PASS: 16 chains shifted, longest %0d", LONGEST);
      $finish;
    end
    $display("SCAN FAIL: %0d mismatches", errors);
    $fatal(1);
  end

endmodule
