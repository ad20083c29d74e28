// Lieksa-RRM read-retry and ordered-release manager.
module lieksa_rrm #(
  parameter int RETRY_DEPTH = 24
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  // west: decoder cluster
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [511:0] in_data,
  input  logic         in_last,
  input  logic [15:0]  in_seq,
  input  logic [5:0]   in_die,
  input  logic         in_pass,
  input  logic [15:0]  in_tag,
  input  logic [7:0]   in_offset,

  // east: host DMA
  output logic         rel_tvalid,
  input  logic         rel_tready,
  output logic [511:0] rel_tdata,
  output logic         rel_tlast,
  output logic [46:0]  rel_tuser,
  output logic         cred_valid,
  output logic [15:0]  cred_seq,

  // north: channel sequencers
  input  logic [63:0]  chn_die_ready,
  output logic         chn_issue_valid,
  output logic [5:0]   chn_issue_die,
  output logic [15:0]  chn_issue_seq,
  output logic [15:0]  chn_issue_tag,
  output logic [7:0]   chn_issue_offset,
  output logic [7:0]   chn_issue_vref,
  output logic [1:0]   chn_issue_mode,

  // south: register ring and scan
  input  logic         ring_in_valid,
  input  logic [7:0]   ring_in_data,
  output logic         ring_out_valid,
  output logic [7:0]   ring_out_data,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  // chains are stitched at scan insertion
  assign scan_out = '0;

  // CORE RESET
  // rst_n is registered at its pin like every other input, so its tree to the
  // core registers starts from one flop and has a whole cycle. The intake's
  // ready register samples the pin as well (see rrm_intake).
  logic core_rst_n;

  always_ff @(posedge clk) begin
    core_rst_n <= rst_n;
  end

  // REGISTER FILE AND RING NODE
  logic         hs_req;
  logic         hs_write;
  logic [7:0]   hs_addr;
  logic [31:0]  hs_wdata;
  logic         hs_ack;
  logic [1:0]   hs_status;
  logic [31:0]  hs_rdata;
  logic [3:0]   step_limit;
  logic [23:0]  hole_timeout;
  logic         inject_arm;
  logic [3:0]   inject_beat;
  logic [8:0]   inject_bit;
  logic         inject_done;
  logic [159:0] policy;
  logic [15:0]  head_seq;
  logic [8:0]   events;

  rrm_ring_node u_ring_node (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .hs_req         (hs_req),
    .hs_write       (hs_write),
    .hs_addr        (hs_addr),
    .hs_wdata       (hs_wdata),
    .hs_ack         (hs_ack),
    .hs_status      (hs_status),
    .hs_rdata       (hs_rdata)
  );

  rrm_regs u_regs (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .ring_rst_n   (ring_rst_n),
    .scan_en      (scan_en),
    .hs_req       (hs_req),
    .hs_write     (hs_write),
    .hs_addr      (hs_addr),
    .hs_wdata     (hs_wdata),
    .hs_ack       (hs_ack),
    .hs_status    (hs_status),
    .hs_rdata     (hs_rdata),
    .step_limit   (step_limit),
    .hole_timeout (hole_timeout),
    .inject_arm   (inject_arm),
    .inject_beat  (inject_beat),
    .inject_bit   (inject_bit),
    .inject_done  (inject_done),
    .policy       (policy),
    .head_seq     (head_seq),
    .events       (events)
  );

  // INTAKE
  logic         lookup_valid;
  logic [15:0]  lookup_seq;
  logic         commit_pass;
  logic [5:0]   commit_die;
  logic         commit_accept;
  logic         complete_valid;
  logic [5:0]   complete_index;
  logic         wr_valid;
  logic [5:0]   wr_slot;
  logic [3:0]   wr_beat;
  logic [511:0] wr_data;
  logic         slot_wr_valid;
  logic [5:0]   slot_wr_slot;
  logic [55:0]  slot_wr_data;
  logic [5:0]   progress_slot;
  logic [4:0]   progress_beats;
  logic         progress_done;
  logic         event_arrival;
  logic         event_fail;
  logic         event_drop;
  logic         event_protocol;

  rrm_intake u_intake (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .rst_pin_n      (rst_n),
    .scan_en        (scan_en),
    .in_valid       (in_valid),
    .in_ready       (in_ready),
    .in_data        (in_data),
    .in_last        (in_last),
    .in_seq         (in_seq),
    .in_die         (in_die),
    .in_pass        (in_pass),
    .in_tag         (in_tag),
    .in_offset      (in_offset),
    .lookup_valid   (lookup_valid),
    .lookup_seq     (lookup_seq),
    .commit_pass    (commit_pass),
    .commit_die     (commit_die),
    .commit_accept  (commit_accept),
    .complete_valid (complete_valid),
    .complete_index (complete_index),
    .wr_valid       (wr_valid),
    .wr_slot        (wr_slot),
    .wr_beat        (wr_beat),
    .wr_data        (wr_data),
    .slot_wr_valid  (slot_wr_valid),
    .slot_wr_slot   (slot_wr_slot),
    .slot_wr_data   (slot_wr_data),
    .progress_slot  (progress_slot),
    .progress_beats (progress_beats),
    .progress_done  (progress_done),
    .inject_arm     (inject_arm),
    .inject_beat    (inject_beat),
    .inject_bit     (inject_bit),
    .inject_done    (inject_done),
    .event_arrival  (event_arrival),
    .event_fail     (event_fail),
    .event_drop     (event_drop),
    .event_protocol (event_protocol)
  );

  // REORDER RING
  logic [63:0] waiting;
  logic        mark_valid;
  logic [5:0]  mark_index;
  logic [5:0]  query_index;
  logic [5:0]  query_die;
  logic [3:0]  query_step;
  logic        issue_valid;
  logic [5:0]  issue_index;
  logic        purge_valid;
  logic [5:0]  purge_index;
  logic [5:0]  peek_index;
  logic [5:0]  peek_index_q;
  logic [2:0]  peek_state;
  logic [3:0]  peek_step;
  logic        peek_uncorrectable;
  logic        peek_timeout;
  logic        peek_arrived;
  logic        release_valid;

  rrm_reorder_ring u_ring (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .step_limit         (step_limit),
    .hole_timeout       (hole_timeout),
    .lookup_valid       (lookup_valid),
    .lookup_seq         (lookup_seq),
    .commit_pass        (commit_pass),
    .commit_die         (commit_die),
    .commit_accept      (commit_accept),
    .complete_valid     (complete_valid),
    .complete_index     (complete_index),
    .waiting            (waiting),
    .mark_valid         (mark_valid),
    .mark_index         (mark_index),
    .query_index        (query_index),
    .query_die          (query_die),
    .query_step         (query_step),
    .issue_valid        (issue_valid),
    .issue_index        (issue_index),
    .purge_valid        (purge_valid),
    .purge_index        (purge_index),
    .peek_index         (peek_index),
    .peek_index_q       (peek_index_q),
    .peek_state         (peek_state),
    .peek_step          (peek_step),
    .peek_uncorrectable (peek_uncorrectable),
    .peek_timeout       (peek_timeout),
    .peek_arrived       (peek_arrived),
    .release_valid      (release_valid),
    .head_seq           (head_seq)
  );

  // HOLDING BUFFER AND SLOT TABLE
  logic         rd_valid;
  logic         rd_ready;
  logic [5:0]   rd_slot;
  logic [3:0]   rd_beat;
  logic         rd_data_valid;
  logic [511:0] rd_data;
  logic         rel_rd_valid;
  logic         rel_rd_ready;
  logic [5:0]   rel_rd_slot;
  logic         rel_rd_data_valid;
  logic [55:0]  rel_rd_data;
  logic         enq_rd_valid;
  logic         enq_rd_ready;
  logic [5:0]   enq_rd_slot;
  logic         enq_rd_data_valid;
  logic [55:0]  enq_rd_data;

  rrm_holding_buffer u_holding (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .wr_valid      (wr_valid),
    .wr_slot       (wr_slot),
    .wr_beat       (wr_beat),
    .wr_data       (wr_data),
    .rd_valid      (rd_valid),
    .rd_ready      (rd_ready),
    .rd_slot       (rd_slot),
    .rd_beat       (rd_beat),
    .rd_data_valid (rd_data_valid),
    .rd_data       (rd_data)
  );

  rrm_slot_table u_slots (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .wr_valid          (slot_wr_valid),
    .wr_slot           (slot_wr_slot),
    .wr_data           (slot_wr_data),
    .rel_rd_valid      (rel_rd_valid),
    .rel_rd_ready      (rel_rd_ready),
    .rel_rd_slot       (rel_rd_slot),
    .rel_rd_data_valid (rel_rd_data_valid),
    .rel_rd_data       (rel_rd_data),
    .enq_rd_valid      (enq_rd_valid),
    .enq_rd_ready      (enq_rd_ready),
    .enq_rd_slot       (enq_rd_slot),
    .enq_rd_data_valid (enq_rd_data_valid),
    .enq_rd_data       (enq_rd_data)
  );

  // RETRY SCHEDULER
  logic event_issue;

  rrm_retry_scheduler #(
    .RETRY_DEPTH (RETRY_DEPTH)
  ) u_scheduler (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .chn_die_ready     (chn_die_ready),
    .chn_issue_valid   (chn_issue_valid),
    .chn_issue_die     (chn_issue_die),
    .chn_issue_seq     (chn_issue_seq),
    .chn_issue_tag     (chn_issue_tag),
    .chn_issue_offset  (chn_issue_offset),
    .chn_issue_vref    (chn_issue_vref),
    .chn_issue_mode    (chn_issue_mode),
    .policy            (policy),
    .waiting           (waiting),
    .head_seq          (head_seq),
    .mark_valid        (mark_valid),
    .mark_index        (mark_index),
    .query_index       (query_index),
    .query_die         (query_die),
    .query_step        (query_step),
    .issue_valid       (issue_valid),
    .issue_index       (issue_index),
    .purge_valid       (purge_valid),
    .purge_index       (purge_index),
    .enq_rd_valid      (enq_rd_valid),
    .enq_rd_ready      (enq_rd_ready),
    .enq_rd_slot       (enq_rd_slot),
    .enq_rd_data_valid (enq_rd_data_valid),
    .enq_rd_data       (enq_rd_data),
    .event_issue       (event_issue)
  );

  // RELEASER
  logic event_release;
  logic event_uncorrectable;
  logic event_timeout;
  logic event_crc_error;

  rrm_releaser u_releaser (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .rel_tvalid          (rel_tvalid),
    .rel_tready          (rel_tready),
    .rel_tdata           (rel_tdata),
    .rel_tlast           (rel_tlast),
    .rel_tuser           (rel_tuser),
    .cred_valid          (cred_valid),
    .cred_seq            (cred_seq),
    .peek_index          (peek_index),
    .peek_index_q        (peek_index_q),
    .peek_state          (peek_state),
    .peek_step           (peek_step),
    .peek_uncorrectable  (peek_uncorrectable),
    .peek_timeout        (peek_timeout),
    .peek_arrived        (peek_arrived),
    .release_valid       (release_valid),
    .progress_slot       (progress_slot),
    .progress_beats      (progress_beats),
    .progress_done       (progress_done),
    .rd_valid            (rd_valid),
    .rd_ready            (rd_ready),
    .rd_slot             (rd_slot),
    .rd_beat             (rd_beat),
    .rd_data_valid       (rd_data_valid),
    .rd_data             (rd_data),
    .slot_rd_valid       (rel_rd_valid),
    .slot_rd_ready       (rel_rd_ready),
    .slot_rd_slot        (rel_rd_slot),
    .slot_rd_data_valid  (rel_rd_data_valid),
    .slot_rd_data        (rel_rd_data),
    .event_release       (event_release),
    .event_uncorrectable (event_uncorrectable),
    .event_timeout       (event_timeout),
    .event_crc_error     (event_crc_error)
  );

  // EVENT PULSES
  assign events = {event_protocol, event_drop, event_crc_error, event_timeout, event_uncorrectable, event_release, event_issue, event_fail, event_arrival};

endmodule
