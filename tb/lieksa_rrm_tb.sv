`timescale 1ns/1ps

module lieksa_rrm_tb;

  // SIZES AND ADDRESSES
  localparam int WINDOW = 64;
  localparam int RETRY_DEPTH = 24;
  localparam logic [7:0] NODE = 8'h21;
  localparam logic [31:0] ID_VALUE = 32'h52524D01;

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_STEP_LIMIT = 8'h01;
  localparam logic [7:0] ADDR_HOLE_TIMEOUT = 8'h02;
  localparam logic [7:0] ADDR_ERROR_INJECT = 8'h03;
  localparam logic [7:0] ADDR_HEAD = 8'h04;
  localparam logic [7:0] ADDR_POLICY = 8'h10;
  localparam logic [7:0] ADDR_COUNTERS = 8'h20;

  localparam int ARRIVALS = 0;
  localparam int FAILS = 1;
  localparam int ISSUES = 2;
  localparam int RELEASES = 3;
  localparam int UNCORRECTABLE = 4;
  localparam int TIMEOUTS = 5;
  localparam int CRC_ERRORS = 6;
  localparam int DROPS = 7;
  localparam int PROTOCOL_ERRORS = 8;
  localparam int COUNTERS = 9;

  localparam int READY_HOLD_LIMIT = 16;  // an issue must follow a high die-ready within this many cycles

  // Inputs change 100 ps after the rising edge, so no zero-delay model sees them in the edge's own time step.
  localparam real DRIVE_DELAY = 0.1;

  typedef enum logic [2:0] {
    EMPTY, PASSED, RETRY_WAIT, RETRY_OUT, DEAD, TIMED_OUT, RELEASED
  } entry_state_t;

  typedef enum logic [1:0] {
    DIE_FREE, DIE_ISSUED, DIE_SAW_LOW
  } die_track_t;

  typedef enum int {
    READY_HIGH, READY_LOW, READY_RANDOM, READY_BURST, READY_ALTERNATE, READY_SPARSE
  } ready_mode_t;

  // DECODER JOBS
  class codeword_job;
    logic [15:0] seq;
    logic [5:0] die;
    logic [15:0] tag;
    logic [7:0] offset;
    int pass_mode;           // -1 from the fail plan, else forced
    bit reread;
    bit ignore_window;
    logic [15:0] last_beats;
    int gap_percent;
    int wait_released;       // start once this many codewords have left
    longint ready_cycle;
    int hole_hold;           // reread held until the codeword has been the head this long
    longint start_cycle;     // first beat not before this cycle
    int last_gap;            // idle cycles before beat 15
    bit hold_seq;            // in_seq kept on the other beats while the other fields change

    function new(logic [15:0] seq_value);
      seq = seq_value;
      die = 6'($urandom);
      tag = 16'($urandom);
      offset = 8'($urandom);
      pass_mode = -1;
      reread = 0;
      ignore_window = 0;
      last_beats = 16'h8000;
      gap_percent = -1;
      wait_released = -1;
      ready_cycle = 0;
      hole_hold = -1;
      start_cycle = 0;
      last_gap = 0;
      hold_seq = 1'($urandom);
    endfunction
  endclass

  // CLOCKS AND RESETS
  real period_ns = 1.0;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // The ring clock gets an offset that is no multiple of the core period, and a period 0.4% longer
  // than ten core cycles, so requests reach the core at every phase of clk.
  initial begin
    #3.731;
    forever #5.02 ring_clk = ~ring_clk;
  end

  // DUT
  logic in_valid = 1'b0;
  wire in_ready;
  logic [511:0] in_data = '0;
  logic in_last = 1'b0;
  logic [15:0] in_seq = '0;
  logic [5:0] in_die = '0;
  logic in_pass = 1'b0;
  logic [15:0] in_tag = '0;
  logic [7:0] in_offset = '0;
  wire rel_tvalid;
  logic rel_tready = 1'b0;
  wire [511:0] rel_tdata;
  wire rel_tlast;
  wire [46:0] rel_tuser;
  wire cred_valid;
  wire [15:0] cred_seq;
  logic [63:0] chn_die_ready = '0;
  wire chn_issue_valid;
  wire [5:0] chn_issue_die;
  wire [15:0] chn_issue_seq;
  wire [15:0] chn_issue_tag;
  wire [7:0] chn_issue_offset;
  wire [7:0] chn_issue_vref;
  wire [1:0] chn_issue_mode;
  logic ring_in_valid = 1'b0;
  logic [7:0] ring_in_data = '0;
  wire ring_out_valid;
  wire [7:0] ring_out_data;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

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

  // BENCH STATE
  string test_name = "workload";
  longint cycle = 0;
  longint ring_cycle = 0;
  int errors = 0;
  int max_errors = 10;
  bit finished = 1'b0;

  bit rst_prev = 1'b1;
  bit rst_prev2 = 1'b1;  // rst_n two edges back: the block registers rst_n at its pin
  bit core_seen_reset = 1'b0;
  longint reset_release_cycle = 0;
  bit reset_request = 1'b0;        // drive rst_n low once the decoder offers a middle beat
  bit reset_entry_middle = 1'b0;   // a middle beat was on the bus at the first edge that sampled rst_n low
  int middle_beat_resets = 0;      // resets with in_valid high into the edge from which the core reset acts

  // register model
  logic [3:0] step_limit;
  logic [23:0] hole_timeout;
  logic [13:0] error_inject;
  logic [9:0] policy [16];
  longint count [COUNTERS];

  // codeword model, indexed by sequence number
  entry_state_t state [65536];
  logic [3:0] step [65536];
  logic [15:0] tag [65536];
  logic [7:0] offset [65536];
  logic [5:0] die [65536];
  bit arrived [65536];
  bit crc_flip [65536];
  int reads_sent [65536];
  int fail_plan [65536];
  int reread_delay [65536];
  int reread_hole_hold [65536];
  bit reread_new_fields [65536];
  bit expect_timeout [65536];
  int timeout_trigger [65536];
  int reread_wait_released [65536];
  bit race_arrival [65536];  // arrival may lose to the hole timeout
  bit race_pass [65536];
  logic [3:0] race_step [65536];
  longint first_in [65536];
  longint last_in [65536];
  longint first_out [65536];
  longint tlast_out [65536];
  bit out_started [65536];
  longint latency_start [65536];
  bit latency_pending [65536];

  // holding data, indexed by slot
  logic [511:0] expected_data [64][16];
  int beats_in [64];
  longint beat_in_cycle [64][16];

  // intake monitor
  int in_beat = 0;
  logic [15:0] in_current_seq = '0;
  bit in_current_accepted = 1'b0;
  bit in_current_store = 1'b0;
  int flip_beat = 0;
  int flip_bit = 0;

  // release monitor
  int released_count = 0;
  int rel_beat = 0;
  bit credit_due = 1'b0;
  logic [15:0] credit_seq = '0;
  int credited = 0;
  bit stall_pending = 1'b0;
  logic [511:0] stall_data = '0;
  logic stall_last = 1'b0;
  logic [46:0] stall_user = '0;
  bit timeout_check = 1'b0;
  int race_dropped = 0;
  int worst_latency = -1000;
  int latency_samples = 0;
  bit latency_enable = 1'b0;

  // throughput window
  longint window_start = -1;
  longint window_end = -1;
  longint window_beats_in = 0;
  longint window_beats_out = 0;

  // decoder
  codeword_job first_queue [$];
  codeword_job reread_list [$];
  codeword_job current_job = null;
  int current_beat = 0;
  logic [511:0] current_data = '0;
  bit current_pass = 1'b0;
  bit filler_enable = 1'b0;
  int in_gap_percent = 0;
  bit idle_hold = 1'b0;      // idle beats keep the last values instead of random ones
  bit reset_junk = 1'b1;
  bit beat_offered = 1'b0;         // in_valid driven high for the next cycle
  int fillers_sent = 0;
  int last_gap_left = 0;

  // sequencer
  bit slot_full [64];
  longint slot_free_cycle [64];
  logic [63:0] die_hold = '0;
  die_track_t die_track [64];
  longint last_ready_high [64];
  int busy_min = 2;
  int busy_max = 40;
  int return_min = 20;
  int return_max = 120;
  int issue_log [$];
  longint issue_cycle_log [$];

  // DMA
  ready_mode_t ready_mode = READY_HIGH;
  int ready_percent = 100;

  // ring master
  logic ring_in_fwd = 1'b0;
  logic [9:0] ring_tx_q [$];
  bit ring_outstanding = 1'b0;
  logic [7:0] ring_rx [7];
  int ring_rx_count = 0;
  logic [55:0] ring_responses [$];
  bit ring_rst_prev = 1'b1;
  bit ring_seen_reset = 1'b0;
  bit ring_prev_valid = 1'b0;
  logic [7:0] ring_prev_data = '0;
  bit ring_prev_fwd = 1'b0;
  longint ring_last_tx_cycle = 0;
  longint ring_last_tx_ring_cycle = 0;
  longint ring_first_rx_ring_cycle = 0;
  longint ring_response_cycle = 0;

  // REPORTING
  task automatic fail(string message);
    errors++;
    $display("ERROR cycle %0d (%0t): %s", cycle, $time, message);
    if (errors >= max_errors && !finished) begin
      finished = 1'b1;
      $display("BENCH FAIL: %0d errors", errors);
      $finish;
    end
  endtask

  task automatic fatal(string message);
    errors++;
    $display("ERROR cycle %0d (%0t): %s", cycle, $time, message);
    if (!finished) begin
      finished = 1'b1;
      $display("BENCH FAIL: %0d errors", errors);
      $finish;
    end
  endtask

  // HELPERS
  function automatic logic [511:0] random_beat();
    logic [511:0] value;
    for (int i = 0; i < 16; i++)
      value[32*i +: 32] = $urandom;
    return value;
  endfunction

  function automatic logic [9:0] policy_default(int n);
    logic [1:0] mode;
    mode = (n < 4) ? 2'd0 : (n < 6) ? 2'd1 : 2'd2;
    return {mode, 8'(8 * (n + 1))};
  endfunction

  function automatic bit in_window(logic [15:0] seq);
    logic [15:0] distance;
    distance = seq - 16'(released_count);
    return distance < 16'(WINDOW);
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low)
      return low;
    return low + int'($urandom_range(high - low));
  endfunction

  function automatic string state_name(entry_state_t value);
    case (value)
      EMPTY: return "empty";
      PASSED: return "passed";
      RETRY_WAIT: return "retry wait";
      RETRY_OUT: return "retry out";
      DEAD: return "dead";
      TIMED_OUT: return "timed out";
      default: return "released";
    endcase
  endfunction

  // MODEL RESET
  task automatic reset_registers();
    step_limit = 4'd8;
    hole_timeout = 24'd200000;
    error_inject = '0;
    for (int n = 0; n < 16; n++)
      policy[n] = policy_default(n);
    for (int i = 0; i < COUNTERS; i++)
      count[i] = 0;
  endtask

  // Upstream and downstream models drop every codeword from before a core reset.
  task automatic reset_models();
    for (int s = 0; s < 65536; s++) begin
      state[s] = EMPTY;
      step[s] = '0;
      tag[s] = '0;
      offset[s] = '0;
      die[s] = '0;
      arrived[s] = 1'b0;
      crc_flip[s] = 1'b0;
      reads_sent[s] = 0;
      fail_plan[s] = 0;
      reread_delay[s] = -1;
      reread_hole_hold[s] = -1;
      reread_new_fields[s] = 1'b0;
      expect_timeout[s] = 1'b0;
      timeout_trigger[s] = -1;
      reread_wait_released[s] = -1;
      race_arrival[s] = 1'b0;
      race_pass[s] = 1'b0;
      race_step[s] = '0;
      first_in[s] = 0;
      last_in[s] = 0;
      first_out[s] = 0;
      tlast_out[s] = 0;
      out_started[s] = 1'b0;
      latency_start[s] = 0;
      latency_pending[s] = 1'b0;
    end
    for (int slot = 0; slot < 64; slot++) begin
      beats_in[slot] = 0;
      for (int b = 0; b < 16; b++) begin
        expected_data[slot][b] = '0;
        beat_in_cycle[slot][b] = 0;
      end
    end
    in_beat = 0;
    in_current_accepted = 1'b0;
    in_current_store = 1'b0;
    released_count = 0;
    rel_beat = 0;
    credit_due = 1'b0;
    credited = 0;
    stall_pending = 1'b0;
    first_queue.delete();
    reread_list.delete();
    current_job = null;
    current_beat = 0;
    for (int d = 0; d < 64; d++) begin
      slot_full[d] = 1'b0;
      slot_free_cycle[d] = 0;
      die_track[d] = DIE_FREE;
      last_ready_high[d] = -1000;
    end
    issue_log.delete();
    issue_cycle_log.delete();
    reset_registers();
  endtask

  // CREDITS
  task automatic check_credit();
    if (credit_due) begin
      if (!cred_valid)
        fail($sformatf("no credit in the cycle after the tlast of seq %0d", credit_seq));
      else if (cred_seq !== credit_seq)
        fail($sformatf("credit for seq %0d, expected %0d", cred_seq, credit_seq));
      else
        credited++;
    end else if (cred_valid === 1'b1) begin
      fail($sformatf("credit for seq %0d without a released codeword", cred_seq));
    end
    credit_due = 1'b0;
  endtask

  // RELEASE
  task automatic check_timeout_timing(logic [15:0] seq);
    longint low;
    longint high;
    longint head_low;
    longint head_high;
    longint trigger_low;
    longint trigger_high;
    int limit;
    limit = (hole_timeout == 0) ? 1 : int'(hole_timeout);
    if (seq == 0) begin
      head_low = reset_release_cycle;
      head_high = reset_release_cycle;
    end else begin
      head_low = first_out[16'(seq - 1)];
      head_high = tlast_out[16'(seq - 1)] + 1;
    end
    if (timeout_trigger[seq] < 0) begin
      fail($sformatf("timeout of seq %0d has no trigger set by the test", seq));
      return;
    end
    trigger_low = first_in[16'(timeout_trigger[seq])];
    trigger_high = last_in[16'(timeout_trigger[seq])];
    if (trigger_high < trigger_low)
      trigger_high = trigger_low + 15;
    trigger_high = trigger_high + 8;
    low = ((head_low > trigger_low) ? head_low : trigger_low) + limit - 2;
    high = ((head_high > trigger_high) ? head_high : trigger_high) + limit + 24;
    if (cycle < low || cycle > high)
      fail($sformatf("seq %0d timed out at cycle %0d, expected in [%0d, %0d] for a hole timeout of %0d",
                     seq, cycle, low, high, limit));
  endtask

  // An arrival that met the hole timeout was taken when its tag and offset leave with the codeword.
  task automatic resolve_race(logic [15:0] seq);
    bit taken;
    bit zero;
    taken = (rel_tuser[31:16] === tag[seq]) && (rel_tuser[39:32] === offset[seq]);
    zero = (rel_tuser[31:16] === 16'd0) && (rel_tuser[39:32] === 8'd0);
    if (!taken && !zero) begin
      fail($sformatf("seq %0d left with tag %h offset %h, neither its arrival's nor zero", seq,
                     rel_tuser[31:16], rel_tuser[39:32]));
      return;
    end
    if (taken) begin
      if (rel_tuser[45] === 1'b1 && race_pass[seq])
        fail($sformatf("seq %0d was taken as a passing codeword and then released by the hole timer", seq));
      return;
    end
    if (rel_tuser[45] !== 1'b1) begin
      fail($sformatf("seq %0d left without its arrival's tag and without timeout", seq));
      return;
    end
    // dropped behind the timeout
    count[ARRIVALS]--;
    if (!race_pass[seq])
      count[FAILS]--;
    count[DROPS]++;
    arrived[seq] = 1'b0;
    step[seq] = race_step[seq];
    state[seq] = EMPTY;
    race_dropped++;
  endtask

  task automatic monitor_release();
    logic [15:0] seq;
    logic [5:0] slot;
    logic [511:0] data;
    logic [15:0] want_tag;
    logic [7:0] want_offset;
    bit want_crc;

    if (stall_pending) begin
      if (rel_tvalid !== 1'b1)
        fail("rel_tvalid fell while rel_tready was low");
      else if (rel_tdata !== stall_data || rel_tlast !== stall_last || rel_tuser !== stall_user)
        fail("release beat changed while rel_tready was low");
    end
    stall_pending = (rel_tvalid === 1'b1) && !rel_tready;
    stall_data = rel_tdata;
    stall_last = rel_tlast;
    stall_user = rel_tuser;

    if (rel_tvalid !== 1'b1 || !rel_tready)
      return;

    if ($isunknown({rel_tdata, rel_tlast, rel_tuser}))
      fail("unknown bits on an accepted release beat");
    if (cycle >= window_start && cycle < window_end)
      window_beats_out++;

    seq = 16'(released_count);
    slot = seq[5:0];

    if (rel_beat == 0) begin
      if (race_arrival[seq] && arrived[seq])
        resolve_race(seq);
      if (rel_tuser[45]) begin
        if (!timeout_check)
          fail($sformatf("seq %0d released by the hole timer in a run without timeouts", seq));
        else if (!expect_timeout[seq])
          fail($sformatf("seq %0d released by the hole timer, which the test did not expect", seq));
        if (state[seq] == EMPTY || state[seq] == RETRY_WAIT || state[seq] == RETRY_OUT) begin
          state[seq] = TIMED_OUT;
          if (timeout_check && expect_timeout[seq])
            check_timeout_timing(seq);
        end else begin
          fail($sformatf("seq %0d released by the hole timer in state %s", seq, state_name(state[seq])));
        end
      end else if (state[seq] != PASSED && state[seq] != DEAD) begin
        if (expect_timeout[seq])
          fail($sformatf("seq %0d released without the expected timeout", seq));
        else
          fail($sformatf("seq %0d released in state %s", seq, state_name(state[seq])));
        if (state[seq] == EMPTY || state[seq] == RETRY_WAIT || state[seq] == RETRY_OUT)
          state[seq] = TIMED_OUT;
      end
      first_out[seq] = cycle;
      out_started[seq] = 1'b1;
      if (latency_pending[seq]) begin
        latency_pending[seq] = 1'b0;
        record_latency(seq, int'(cycle - latency_start[seq]));
      end
    end

    // expected beat
    if (state[seq] == PASSED) begin
      data = expected_data[slot][rel_beat];
      if (beats_in[slot] <= rel_beat || beat_in_cycle[slot][rel_beat] >= cycle)
        fail($sformatf("seq %0d beat %0d left before it was accepted on intake", seq, rel_beat));
    end else begin
      data = '0;
    end
    want_tag = arrived[seq] ? tag[seq] : 16'd0;
    want_offset = arrived[seq] ? offset[seq] : 8'd0;
    want_crc = (rel_beat == 15) && (state[seq] == PASSED) && crc_flip[seq];

    if (rel_tuser[15:0] !== seq)
      fail($sformatf("release beat %0d carries seq %0d, expected %0d", rel_beat, rel_tuser[15:0], seq));
    if (rel_tlast !== (rel_beat == 15))
      fail($sformatf("seq %0d beat %0d has rel_tlast %0b", seq, rel_beat, rel_tlast));
    if (rel_tdata !== data)
      fail($sformatf("seq %0d beat %0d data differs (%s), first word %h expected %h", seq, rel_beat,
                     state_name(state[seq]), rel_tdata[31:0], data[31:0]));
    if (rel_tuser[31:16] !== want_tag)
      fail($sformatf("seq %0d beat %0d tag %h, expected %h", seq, rel_beat, rel_tuser[31:16], want_tag));
    if (rel_tuser[39:32] !== want_offset)
      fail($sformatf("seq %0d beat %0d offset %h, expected %h", seq, rel_beat, rel_tuser[39:32], want_offset));
    if (rel_tuser[43:40] !== step[seq])
      fail($sformatf("seq %0d beat %0d step %0d, expected %0d", seq, rel_beat, rel_tuser[43:40], step[seq]));
    if (rel_tuser[44] !== (state[seq] == DEAD))
      fail($sformatf("seq %0d beat %0d uncorrectable %0b, expected %0b", seq, rel_beat, rel_tuser[44],
                     state[seq] == DEAD));
    if (rel_tuser[45] !== (state[seq] == TIMED_OUT))
      fail($sformatf("seq %0d beat %0d timeout %0b, expected %0b", seq, rel_beat, rel_tuser[45],
                     state[seq] == TIMED_OUT));
    if (rel_tuser[46] !== want_crc)
      fail($sformatf("seq %0d beat %0d crc_error %0b, expected %0b", seq, rel_beat, rel_tuser[46], want_crc));

    if (rel_beat == 15) begin
      count[RELEASES]++;
      if (state[seq] == DEAD)
        count[UNCORRECTABLE]++;
      if (state[seq] == TIMED_OUT)
        count[TIMEOUTS]++;
      if (want_crc)
        count[CRC_ERRORS]++;
      state[seq] = RELEASED;
      tlast_out[seq] = cycle;
      released_count++;
      credit_due = 1'b1;
      credit_seq = seq;
      rel_beat = 0;
    end else begin
      rel_beat++;
    end
  endtask

  task automatic record_latency(logic [15:0] seq, int latency);
    latency_samples++;
    if (latency > worst_latency)
      worst_latency = latency;
    if (latency > 8)
      fail($sformatf("release latency of seq %0d is %0d cycles", seq, latency));
  endtask

  // SEQUENCER PORT
  task automatic monitor_issue();
    logic [15:0] seq;
    int d;
    int index;
    codeword_job job;

    if (chn_issue_valid !== 1'b1)
      return;
    if ($isunknown({chn_issue_die, chn_issue_seq, chn_issue_tag, chn_issue_offset, chn_issue_vref, chn_issue_mode}))
      fail("unknown bits on an issue");
    seq = chn_issue_seq;
    d = int'(chn_issue_die);
    count[ISSUES]++;
    issue_log.push_back(int'(seq));
    issue_cycle_log.push_back(cycle);

    // hold-off and slot
    if (die_track[d] != DIE_FREE)
      fail($sformatf("second issue to die %0d (seq %0d) before its ready fell and rose", d, seq));
    if (slot_full[d])
      fail($sformatf("issue to die %0d (seq %0d) while its retry slot is full", d, seq));
    if (cycle - last_ready_high[d] > READY_HOLD_LIMIT)
      fail($sformatf("issue to die %0d (seq %0d) whose ready has been low since cycle %0d", d, seq,
                     last_ready_high[d]));
    die_track[d] = DIE_ISSUED;

    // codeword
    if (state[seq] == TIMED_OUT || state[seq] == RELEASED)
      fail($sformatf("issue for seq %0d after its release", seq));
    else if (state[seq] != RETRY_WAIT)
      fail($sformatf("issue for seq %0d in state %s", seq, state_name(state[seq])));
    else begin
      index = int'(step[seq]) - 1;
      if (chn_issue_die !== die[seq])
        fail($sformatf("issue for seq %0d to die %0d, first arrival was on die %0d", seq, chn_issue_die, die[seq]));
      if (chn_issue_tag !== tag[seq] || chn_issue_offset !== offset[seq])
        fail($sformatf("issue for seq %0d tag %h offset %h, expected %h %h", seq, chn_issue_tag,
                       chn_issue_offset, tag[seq], offset[seq]));
      if (index < 0 || index > 15)
        fail($sformatf("issue for seq %0d with step %0d", seq, step[seq]));
      else if ({chn_issue_mode, chn_issue_vref} !== policy[index])
        fail($sformatf("issue for seq %0d step %0d: vref %h mode %0d, expected vref %h mode %0d", seq,
                       step[seq], chn_issue_vref, chn_issue_mode, policy[index][7:0], policy[index][9:8]));
      state[seq] = RETRY_OUT;
    end

    // capture
    slot_full[d] = 1'b1;
    slot_free_cycle[d] = cycle + random_range(busy_min, busy_max);
    job = new(seq);
    job.reread = 1'b1;
    job.die = chn_issue_die;
    job.tag = chn_issue_tag;
    job.offset = chn_issue_offset;
    if (reread_new_fields[seq]) begin
      job.die = 6'($urandom);
      job.tag = 16'($urandom);
      job.offset = 8'($urandom);
    end
    if (reread_delay[seq] >= 0)
      job.ready_cycle = cycle + reread_delay[seq];
    else
      job.ready_cycle = cycle + random_range(return_min, return_max);
    job.hole_hold = reread_hole_hold[seq];
    job.wait_released = reread_wait_released[seq];
    reread_list.push_back(job);
  endtask

  // Hold-off is judged from the pins: after an issue the die must be seen low, then high.
  task automatic track_die_ready();
    for (int d = 0; d < 64; d++) begin
      if (chn_die_ready[d]) begin
        last_ready_high[d] = cycle;
        if (die_track[d] == DIE_SAW_LOW)
          die_track[d] = DIE_FREE;
      end else if (die_track[d] == DIE_ISSUED) begin
        die_track[d] = DIE_SAW_LOW;
      end
    end
  endtask

  // INTAKE
  task automatic monitor_intake();
    logic [15:0] seq;
    logic [5:0] slot;
    logic [511:0] data;

    if (in_valid !== 1'b1 || in_ready !== 1'b1)
      return;
    if (cycle >= window_start && cycle < window_end)
      window_beats_in++;

    if (in_beat == 0) begin
      seq = in_seq;
      in_current_seq = seq;
      in_current_accepted = 1'b0;
      in_current_store = 1'b0;
      if (in_window(seq) && (state[seq] == EMPTY || state[seq] == RETRY_OUT)) begin
        in_current_accepted = 1'b1;
        count[ARRIVALS]++;
        race_step[seq] = step[seq];
        race_pass[seq] = in_pass;
        if (state[seq] == EMPTY)
          die[seq] = in_die;
        tag[seq] = in_tag;
        offset[seq] = in_offset;
        arrived[seq] = 1'b1;
        first_in[seq] = cycle;
        if (in_pass) begin
          state[seq] = PASSED;
          in_current_store = 1'b1;
          beats_in[seq[5:0]] = 0;
          crc_flip[seq] = error_inject[0];
          if (error_inject[0]) begin
            flip_beat = int'(error_inject[4:1]);
            flip_bit = int'(error_inject[13:5]);
            error_inject[0] = 1'b0;
          end
        end else begin
          count[FAILS]++;
          if (step[seq] == step_limit) begin
            state[seq] = DEAD;
          end else begin
            step[seq] = step[seq] + 4'd1;
            state[seq] = RETRY_WAIT;
          end
        end
      end else begin
        count[DROPS]++;
      end
    end

    seq = in_current_seq;
    slot = seq[5:0];
    if (in_current_store) begin
      data = in_data;
      if (crc_flip[seq] && in_beat == flip_beat)
        data[flip_bit] = ~data[flip_bit];
      expected_data[slot][in_beat] = data;
      beat_in_cycle[slot][in_beat] = cycle;
      beats_in[slot] = in_beat + 1;
    end
    if (in_last !== (in_beat == 15))
      count[PROTOCOL_ERRORS]++;

    if (in_beat == 15) begin
      if (in_current_accepted) begin
        last_in[seq] = cycle;
        if (latency_enable && in_current_store && seq == 16'(released_count)) begin
          if (out_started[seq]) begin
            record_latency(seq, int'(first_out[seq] - cycle));
          end else begin
            latency_pending[seq] = 1'b1;
            latency_start[seq] = cycle;
          end
        end
      end
      in_beat = 0;
    end else begin
      in_beat++;
    end
  endtask

  // RESET BEHAVIOUR OF THE PORTS
  task automatic check_core_outputs();
    if (!core_seen_reset)
      return;
    if ($isunknown({in_ready, rel_tvalid, cred_valid, chn_issue_valid}))
      fail("unknown value on a control output");
    if (!rst_prev2) begin
      if (in_ready !== 1'b0 || rel_tvalid !== 1'b0 || cred_valid !== 1'b0 || chn_issue_valid !== 1'b0)
        fail($sformatf("port active during core reset: in_ready %b rel_tvalid %b cred_valid %b chn_issue_valid %b",
                       in_ready, rel_tvalid, cred_valid, chn_issue_valid));
    end else if (!rst_prev) begin
      if (in_ready !== 1'b0 && in_valid === 1'b1)
        fail("beat taken on the edge from which the core reset acts: in_ready high one edge after rst_n was sampled low");
      else if (in_ready !== 1'b0)
        fail("in_ready high one edge after rst_n was sampled low");
    end else if (in_ready !== 1'b1) begin
      fail("in_ready low while the core is out of reset");
    end
  endtask

  // DECODER AND SPLITTER
  function automatic bit job_startable(codeword_job job);
    logic [15:0] distance;
    longint since;
    if (cycle < job.start_cycle)
      return 1'b0;
    if (job.wait_released >= 0 && released_count < job.wait_released)
      return 1'b0;
    if (job.reread) begin
      if (cycle < job.ready_cycle)
        return 1'b0;
      if (job.hole_hold >= 0) begin
        if (16'(released_count) != job.seq)
          return 1'b0;
        since = first_in[job.seq];
        if (job.seq != 0 && tlast_out[16'(job.seq - 1)] > since)
          since = tlast_out[16'(job.seq - 1)];
        if (cycle < since + job.hole_hold)
          return 1'b0;
      end
      return 1'b1;
    end
    if (job.ignore_window)
      return 1'b1;
    distance = job.seq - 16'(credited);
    return distance < 16'(WINDOW);
  endfunction

  task automatic pick_job();
    int best;
    best = -1;
    for (int i = 0; i < reread_list.size(); i++) begin
      if (job_startable(reread_list[i])) begin
        if (best < 0)
          best = i;
        else if (reread_list[i].ready_cycle < reread_list[best].ready_cycle)
          best = i;
      end
    end
    if (best >= 0) begin
      current_job = reread_list[best];
      reread_list.delete(best);
    end else if (first_queue.size() != 0 && job_startable(first_queue[0])) begin
      current_job = first_queue.pop_front();
    end else if (filler_enable) begin
      // stale sequence number, outside the window
      current_job = new(16'(credited - 1));
      current_job.pass_mode = ($urandom_range(3) != 0);
      fillers_sent++;
    end
    if (current_job == null)
      return;
    if (current_job.pass_mode >= 0)
      current_pass = current_job.pass_mode[0];
    else begin
      current_pass = reads_sent[current_job.seq] >= fail_plan[current_job.seq];
      reads_sent[current_job.seq]++;
    end
    current_beat = 0;
    current_data = random_beat();
    last_gap_left = current_job.last_gap;
  endtask

  task automatic decoder_step();
    int gap;
    bit junk;
    beat_offered = 1'b0;
    if (!rst_n) begin
      // The decoder sees the reset one cycle late, so a beat on the bus keeps in_valid high into the
      // edge from which the core reset acts.
      junk = 1'($urandom);
      if (rst_prev && in_valid)
        junk = 1'b1;
      current_job = null;
      in_valid <= #(DRIVE_DELAY) reset_junk ? junk : 1'b0;
      in_data <= #(DRIVE_DELAY) random_beat();
      in_last <= #(DRIVE_DELAY) 1'($urandom);
      in_seq <= #(DRIVE_DELAY) 16'($urandom);
      in_die <= #(DRIVE_DELAY) 6'($urandom);
      in_pass <= #(DRIVE_DELAY) 1'($urandom);
      in_tag <= #(DRIVE_DELAY) 16'($urandom);
      in_offset <= #(DRIVE_DELAY) 8'($urandom);
      return;
    end

    if (current_job != null && in_valid && in_ready) begin
      current_beat++;
      current_data = random_beat();
      if (current_beat == 16)
        current_job = null;
    end
    if (current_job == null)
      pick_job();

    gap = in_gap_percent;
    if (current_job != null) begin
      if (current_job.gap_percent >= 0)
        gap = current_job.gap_percent;
    end
    if (current_job != null && current_beat == 15 && last_gap_left > 0) begin
      last_gap_left--;
      gap = 100;
    end
    if (current_job != null && int'($urandom_range(99)) >= gap) begin
      beat_offered = 1'b1;
      in_valid <= #(DRIVE_DELAY) 1'b1;
      in_data <= #(DRIVE_DELAY) current_data;
      in_last <= #(DRIVE_DELAY) current_job.last_beats[current_beat];
      if (current_beat == 0) begin
        in_seq <= #(DRIVE_DELAY) current_job.seq;
        in_die <= #(DRIVE_DELAY) current_job.die;
        in_pass <= #(DRIVE_DELAY) current_pass;
        in_tag <= #(DRIVE_DELAY) current_job.tag;
        in_offset <= #(DRIVE_DELAY) current_job.offset;
      end else begin
        in_seq <= #(DRIVE_DELAY) current_job.hold_seq ? current_job.seq : 16'($urandom);
        in_die <= #(DRIVE_DELAY) 6'($urandom);
        in_pass <= #(DRIVE_DELAY) 1'($urandom);
        in_tag <= #(DRIVE_DELAY) 16'($urandom);
        in_offset <= #(DRIVE_DELAY) 8'($urandom);
      end
    end else begin
      in_valid <= #(DRIVE_DELAY) 1'b0;
      if (!idle_hold) begin
        in_data <= #(DRIVE_DELAY) random_beat();
        in_last <= #(DRIVE_DELAY) 1'($urandom);
        in_seq <= #(DRIVE_DELAY) 16'($urandom);
        in_die <= #(DRIVE_DELAY) 6'($urandom);
        in_pass <= #(DRIVE_DELAY) 1'($urandom);
        in_tag <= #(DRIVE_DELAY) 16'($urandom);
        in_offset <= #(DRIVE_DELAY) 8'($urandom);
      end
    end
  endtask

  // CHANNEL SEQUENCERS
  task automatic sequencer_step();
    logic [63:0] ready;
    if (!rst_n) begin
      chn_die_ready <= #(DRIVE_DELAY) {$urandom, $urandom};
      return;
    end
    for (int d = 0; d < 64; d++) begin
      if (slot_full[d] && cycle >= slot_free_cycle[d])
        slot_full[d] = 1'b0;
      ready[d] = !slot_full[d] && !die_hold[d];
    end
    chn_die_ready <= #(DRIVE_DELAY) ready;
  endtask

  // DMA
  task automatic dma_step();
    if (!rst_n) begin
      rel_tready <= #(DRIVE_DELAY) 1'($urandom);
      return;
    end
    if (!rst_prev) begin
      rel_tready <= #(DRIVE_DELAY) 1'b1;
      return;
    end
    case (ready_mode)
      READY_HIGH: rel_tready <= #(DRIVE_DELAY) 1'b1;
      READY_LOW: rel_tready <= #(DRIVE_DELAY) 1'b0;
      READY_RANDOM: rel_tready <= #(DRIVE_DELAY) int'($urandom_range(99)) < ready_percent;
      READY_BURST: rel_tready <= #(DRIVE_DELAY) ((cycle / 16) % 2) == 0;
      READY_ALTERNATE: rel_tready <= #(DRIVE_DELAY) cycle[0];
      READY_SPARSE: rel_tready <= #(DRIVE_DELAY) (cycle % 17) == 0;
      default: rel_tready <= #(DRIVE_DELAY) 1'b1;
    endcase
  endtask

  // CORE CLOCK PROCESS
  always @(posedge clk) begin
    cycle = cycle + 1;
    if (!rst_n) begin
      if (rst_prev) begin
        reset_entry_middle = in_valid === 1'b1 && in_ready === 1'b1 && in_beat >= 1 && in_beat <= 14;
        reset_models();
      end else if (rst_prev2 && reset_entry_middle && in_valid === 1'b1) begin
        middle_beat_resets++;
      end
    end else if (rst_prev) begin
      check_credit();
      monitor_release();
      monitor_issue();
      track_die_ready();
      monitor_intake();
    end else begin
      reset_release_cycle = cycle;
    end
    check_core_outputs();
    if (!rst_n && !rst_prev)
      core_seen_reset = 1'b1;
    sequencer_step();
    decoder_step();
    dma_step();

    // reset request, taken when a middle beat goes on the bus
    if (reset_request && rst_n && beat_offered && current_beat >= 1 && current_beat <= 14) begin
      rst_n <= #(DRIVE_DELAY) 1'b0;
      reset_request = 1'b0;
    end

    rst_prev2 = rst_prev;
    rst_prev = rst_n;
  end

  // RING PROCESS
  task automatic ring_monitor();
    if (!ring_rst_n) begin
      if (ring_seen_reset && !ring_rst_prev && ring_out_valid !== 1'b0)
        fail("ring_out_valid high during ring reset");
      ring_rx_count = 0;
      ring_seen_reset = 1'b1;
      return;
    end
    if (!ring_seen_reset)
      return;
    if ($isunknown(ring_out_valid))
      fail("unknown value on ring_out_valid");
    if (!ring_rst_prev) begin
      if (ring_out_valid !== 1'b0)
        fail("ring_out_valid high in the cycle after ring reset");
      return;
    end
    if (ring_prev_valid && ring_prev_fwd) begin
      if (ring_out_valid !== 1'b1 || ring_out_data !== ring_prev_data)
        fail($sformatf("ring symbol %h not forwarded one cycle later (valid %b data %h)", ring_prev_data,
                       ring_out_valid, ring_out_data));
    end else if (ring_out_valid === 1'b1) begin
      if (!ring_outstanding) begin
        fail($sformatf("ring symbol %h sent with no request outstanding", ring_out_data));
      end else begin
        if (ring_rx_count == 0)
          ring_first_rx_ring_cycle = ring_cycle;
        ring_rx[ring_rx_count] = ring_out_data;
        ring_rx_count++;
        if (ring_rx_count == 7) begin
          ring_responses.push_back({ring_rx[6], ring_rx[5], ring_rx[4], ring_rx[3], ring_rx[2], ring_rx[1], ring_rx[0]});
          ring_rx_count = 0;
          ring_outstanding = 1'b0;
          ring_response_cycle = cycle;
        end
      end
    end else if (ring_rx_count != 0) begin
      fail("gap inside a ring response frame");
      ring_rx_count = 0;
    end
  endtask

  task automatic ring_drive();
    logic [9:0] symbol;
    if (ring_tx_q.size() != 0 && (ring_rst_n || ring_tx_q[0][9])) begin
      symbol = ring_tx_q.pop_front();
      ring_in_valid <= #(DRIVE_DELAY) 1'b1;
      ring_in_data <= #(DRIVE_DELAY) symbol[7:0];
      ring_in_fwd <= #(DRIVE_DELAY) symbol[8];
      if (ring_tx_q.size() == 0) begin
        ring_last_tx_cycle = cycle;
        ring_last_tx_ring_cycle = ring_cycle;
      end
    end else begin
      ring_in_valid <= #(DRIVE_DELAY) 1'b0;
      ring_in_data <= #(DRIVE_DELAY) 8'($urandom);
      ring_in_fwd <= #(DRIVE_DELAY) 1'b0;
    end
  endtask

  always @(posedge ring_clk) begin
    ring_cycle = ring_cycle + 1;
    ring_monitor();
    ring_drive();
    ring_rst_prev = ring_rst_n;
    ring_prev_valid = ring_in_valid;
    ring_prev_data = ring_in_data;
    ring_prev_fwd = ring_in_fwd;
  end

  // RING MASTER
  task automatic ring_push_frame(logic [7:0] destination, logic [7:0] control, logic [7:0] address,
                                 logic [31:0] data, bit forward, bit during_reset);
    logic [7:0] frame [7];
    frame[0] = destination;
    frame[1] = control;
    frame[2] = address;
    for (int i = 0; i < 4; i++)
      frame[3 + i] = data[8*i +: 8];
    for (int i = 0; i < 7; i++)
      ring_tx_q.push_back({during_reset, forward, frame[i]});
  endtask

  task automatic ring_wait_idle();
    int waited;
    waited = 0;
    while (ring_outstanding || ring_tx_q.size() != 0) begin
      @(posedge ring_clk);
      waited++;
      if (waited > 400)
        fatal("ring master still busy after 400 ring cycles");
    end
  endtask

  task automatic ring_start(bit write, logic [7:0] address, logic [31:0] data);
    ring_wait_idle();
    ring_responses.delete();
    ring_outstanding = 1'b1;
    ring_push_frame(NODE, {1'b0, write, 6'b0}, address, data, 1'b0, 1'b0);
  endtask

  task automatic ring_finish(bit write, logic [7:0] address, logic [31:0] data,
                             output logic [31:0] read_data, output logic [1:0] status);
    logic [55:0] response;
    int waited;
    waited = 0;
    while (ring_responses.size() == 0) begin
      @(posedge ring_clk);
      waited++;
      if (waited > 400)
        fatal($sformatf("no ring response for %s of address %h", write ? "write" : "read", address));
    end
    response = ring_responses.pop_front();
    status = response[9:8];
    read_data = response[55:24];
    if (response[7:0] !== 8'h00)
      fail($sformatf("ring response to node %h", response[7:0]));
    if (response[15] !== 1'b1 || response[14] !== write || response[13:10] !== 4'b0)
      fail($sformatf("ring response control %h for a %s", response[15:8], write ? "write" : "read"));
    if (response[23:16] !== address)
      fail($sformatf("ring response for address %h, expected %h", response[23:16], address));
    if (status == 2'd3)
      fail($sformatf("ring status 3 for address %h", address));
    if (write && read_data !== data)
      fail($sformatf("ring write to %h echoed %h, expected %h", address, read_data, data));
    if (!write && status == 2'd1 && read_data !== 32'd0)
      fail($sformatf("ring read of %h during core reset returned %h", address, read_data));
    if (write && status == 2'd0)
      register_written(address, data);
  endtask

  task automatic ring_access(bit write, logic [7:0] address, logic [31:0] data,
                             output logic [31:0] read_data, output logic [1:0] status);
    ring_start(write, address, data);
    ring_finish(write, address, data, read_data, status);
  endtask

  task automatic register_written(logic [7:0] address, logic [31:0] data);
    case (address)
      ADDR_STEP_LIMIT: step_limit = data[3:0];
      ADDR_HOLE_TIMEOUT: hole_timeout = data[23:0];
      ADDR_ERROR_INJECT: error_inject = data[13:0];
      default:
        if (address >= ADDR_POLICY && address < ADDR_POLICY + 16)
          policy[address - ADDR_POLICY] = data[9:0];
    endcase
  endtask

  // Expected value of a mapped register, from the model.
  function automatic bit register_expected(logic [7:0] address, output logic [31:0] value, output bit writable);
    writable = 1'b0;
    value = '0;
    if (address == ADDR_ID) value = ID_VALUE;
    else if (address == ADDR_STEP_LIMIT) begin value = {28'd0, step_limit}; writable = 1'b1; end
    else if (address == ADDR_HOLE_TIMEOUT) begin value = {8'd0, hole_timeout}; writable = 1'b1; end
    else if (address == ADDR_ERROR_INJECT) begin value = {18'd0, error_inject}; writable = 1'b1; end
    else if (address == ADDR_HEAD) value = {16'd0, 16'(released_count)};
    else if (address >= ADDR_POLICY && address < ADDR_POLICY + 16) begin
      value = {22'd0, policy[address - ADDR_POLICY]};
      writable = 1'b1;
    end else if (address >= ADDR_COUNTERS && address < ADDR_COUNTERS + COUNTERS)
      value = 32'(count[address - ADDR_COUNTERS]);
    else
      return 1'b0;
    return 1'b1;
  endfunction

  task automatic ring_write(logic [7:0] address, logic [31:0] data);
    logic [31:0] read_data;
    logic [1:0] status;
    ring_access(1'b1, address, data, read_data, status);
    if (status != 2'd0)
      fail($sformatf("ring write to %h returned status %0d", address, status));
  endtask

  task automatic ring_check(logic [7:0] address);
    logic [31:0] read_data;
    logic [31:0] want;
    logic [1:0] status;
    bit writable;
    void'(register_expected(address, want, writable));
    ring_access(1'b0, address, '0, read_data, status);
    if (status != 2'd0)
      fail($sformatf("ring read of %h returned status %0d", address, status));
    else if (read_data !== want)
      fail($sformatf("register %h reads %h, expected %h", address, read_data, want));
  endtask

  task automatic check_counters();
    ring_check(ADDR_HEAD);
    for (int i = 0; i < COUNTERS; i++)
      ring_check(ADDR_COUNTERS + 8'(i));
  endtask

  // A counter read during traffic lies between the bench counts at request and at response.
  task automatic ring_check_range(logic [7:0] address);
    logic [31:0] read_data;
    logic [31:0] low;
    logic [31:0] high;
    logic [1:0] status;
    bit writable;
    void'(register_expected(address, low, writable));
    ring_start(1'b0, address, '0);
    ring_finish(1'b0, address, '0, read_data, status);
    void'(register_expected(address, high, writable));
    if (status != 2'd0)
      fail($sformatf("ring read of %h returned status %0d", address, status));
    else if (read_data < low || read_data > high)
      fail($sformatf("register %h reads %0d during traffic, expected %0d to %0d", address, read_data, low, high));
  endtask

  // WAITING
  task automatic wait_cycles(int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic wait_released(int target, int limit);
    int waited;
    waited = 0;
    while (released_count < target || (released_count == target && credited < target)) begin
      @(posedge clk);
      waited++;
      if (waited > limit)
        fatal($sformatf("%0d of %0d codewords released after %0d cycles (head state %s, %0d rereads pending)",
                        released_count, target, limit, state_name(state[16'(released_count)]),
                        reread_list.size()));
    end
  endtask

  task automatic wait_intake_idle();
    while (first_queue.size() != 0 || current_job != null)
      @(posedge clk);
  endtask

  task automatic core_reset(int length);
    @(posedge clk);
    rst_n <= #(DRIVE_DELAY) 1'b0;
    repeat (length) @(posedge clk);
    rst_n <= #(DRIVE_DELAY) 1'b1;
    @(posedge clk);
  endtask

  // Returns on the first edge that samples rst_n low.
  task automatic reset_mid_codeword();
    int waited;
    waited = 0;
    reset_request = 1'b1;
    while (rst_n !== 1'b0) begin
      @(posedge clk);
      waited++;
      if (waited > 2000)
        fatal("no middle beat offered for a core reset within 2000 cycles");
    end
  endtask

  // TRAFFIC
  function automatic codeword_job add_codeword(int seq, int plan);
    codeword_job job;
    job = new(16'(seq));
    fail_plan[16'(seq)] = plan;
    first_queue.push_back(job);
    return job;
  endfunction

  function automatic int random_plan(int fail_percent, int most);
    int plan;
    plan = 0;
    while (plan < most && int'($urandom_range(99)) < fail_percent)
      plan++;
    return plan;
  endfunction

  task automatic add_traffic(int first, int number, int fail_percent, int most);
    for (int seq = first; seq < first + number; seq++)
      void'(add_codeword(seq, random_plan(fail_percent, most)));
  endtask

  // STARTUP
  task automatic start_resets();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    reset_models();
    repeat (4) @(posedge ring_clk);
    ring_rst_n <= #(DRIVE_DELAY) 1'b1;
    repeat (2) @(posedge ring_clk);
    @(posedge clk);
    rst_n <= #(DRIVE_DELAY) 1'b1;
    repeat (2) @(posedge clk);
  endtask

  task automatic finish_pass();
    wait_cycles(20);
    if (credit_due || rel_beat != 0)
      fail("release still in progress at the end of the run");
    if (first_queue.size() != 0 || current_job != null)
      fail("intake still busy at the end of the run");
    if (finished)
      return;
    $display("%s: %0d core cycles, %0d ring cycles", test_name, cycle, ring_cycle);
    finished = 1'b1;
    if (errors != 0)
      $display("BENCH FAIL: %0d errors", errors);
    else
      $display("BENCH PASS");
    $finish;
  endtask

  // TEST: WORKLOAD
  // Power virus: both ports at full rate, a quarter of reads failing, rereads back within 500 cycles.
  // With +load=quiet, the lighter load that the power comparison uses: half as many codewords, intake
  // idle half the cycles with the bus held, one read in twenty failing and no filler codewords.
  task automatic test_workload();
    int total;
    int fail_percent;
    longint start;
    string load;
    load = "virus";
    void'($value$plusargs("load=%s", load));
    if (load != "virus" && load != "quiet")
      fatal($sformatf("unknown load %s", load));
    total = (load == "quiet") ? 925 : 1850;
    fail_percent = (load == "quiet") ? 5 : 25;
    in_gap_percent = (load == "quiet") ? 50 : 0;
    idle_hold = load == "quiet";
    ready_mode = READY_HIGH;
    busy_min = 4;
    busy_max = 120;
    return_min = 40;
    return_max = 400;
    for (int seq = 0; seq < total; seq++)
      void'(add_codeword(seq, random_plan(fail_percent, 12)));
    filler_enable = load != "quiet";
    start = cycle;
    wait_released(total, 60000);
    filler_enable = 1'b0;
    $display("workload (%s): %0d codewords, %0d arrivals, %0d fails, %0d issues, %0d fillers",
             load, total, count[ARRIVALS], count[FAILS], count[ISSUES], fillers_sent);
    $display("FIGURE workload_cycles %0d", cycle - start);
    wait_intake_idle();
    ring_check(ADDR_COUNTERS + ARRIVALS);
    ring_check(ADDR_COUNTERS + FAILS);
    ring_check(ADDR_COUNTERS + ISSUES);
    ring_check(ADDR_COUNTERS + RELEASES);
    ring_check(ADDR_COUNTERS + DROPS);
  endtask

  // TEST: THROUGHPUT
  task automatic test_throughput();
    int total;
    longint start;
    total = 280;
    in_gap_percent = 0;
    ready_mode = READY_HIGH;
    start = cycle;
    window_start = start + 300;
    window_end = start + 4300;
    add_traffic(0, total, 0, 0);
    wait_released(total, 8000);
    $display("FIGURE beats_in_per_kcycle %0d", window_beats_in * 1000 / (window_end - window_start));
    $display("FIGURE beats_out_per_kcycle %0d", window_beats_out * 1000 / (window_end - window_start));
    if (window_beats_in * 1000 / (window_end - window_start) < 990)
      fail($sformatf("intake carried %0d beats in %0d cycles", window_beats_in, window_end - window_start));
    if (window_beats_out * 1000 / (window_end - window_start) < 990)
      fail($sformatf("release carried %0d beats in %0d cycles", window_beats_out, window_end - window_start));
    wait_intake_idle();
    check_counters();
  endtask

  // TEST: LATENCY
  // Each group sends its head codeword last, once every older codeword has left.
  task automatic test_latency();
    int seq;
    int size;
    int kind;
    codeword_job job;
    latency_enable = 1'b1;
    ready_mode = READY_HIGH;
    busy_min = 2;
    busy_max = 10;
    seq = 0;
    for (int group = 0; group < 36; group++) begin
      size = random_range(1, 6);
      kind = (size == 1) ? 0 : int'($urandom_range(2));
      if (kind == 1) begin
        // head fails first, its reread arrives after the rest of the group
        job = add_codeword(seq, 1);
        job.wait_released = seq;
        reread_delay[16'(seq)] = 16 * size + 40;
        for (int i = 1; i < size; i++)
          void'(add_codeword(seq + i, 0));
      end else begin
        for (int i = 1; i < size; i++) begin
          job = add_codeword(seq + i, 0);
          if (i == 1)
            job.wait_released = seq;
        end
        job = add_codeword(seq, 0);
        job.wait_released = seq;
        if (kind == 2)
          job.gap_percent = 30;
      end
      seq += size;
    end
    wait_released(seq, 30000);
    latency_enable = 1'b0;
    if (latency_samples < 30)
      fail($sformatf("only %0d latency samples", latency_samples));
    $display("latency: %0d samples", latency_samples);
    $display("FIGURE release_latency_cycles %0d", worst_latency);
  endtask

  // TEST: CORE RESET
  task automatic core_reset_traffic(int first, int number, int fail_percent);
    ready_mode = READY_RANDOM;
    ready_percent = 85;
    in_gap_percent = 5;
    busy_min = 2;
    busy_max = 60;
    return_min = 20;
    return_max = 200;
    add_traffic(first, number, fail_percent, 3);
  endtask

  task automatic test_core_reset();
    logic [31:0] read_data;
    logic [1:0] status;

    // non-default registers, then traffic
    ring_write(ADDR_STEP_LIMIT, 32'd5);
    ring_write(ADDR_HOLE_TIMEOUT, 32'd100000);
    ring_write(ADDR_POLICY + 2, 32'h1A5);
    ring_write(ADDR_ERROR_INJECT, 32'h0000_0024);
    core_reset_traffic(0, 150, 25);
    wait_released(40, 6000);

    // long reset from a middle beat, with ring traffic inside it
    reset_mid_codeword();
    wait_cycles(19);
    ring_access(1'b0, ADDR_ID, '0, read_data, status);
    if (status != 2'd1)
      fail($sformatf("ring read during core reset returned status %0d", status));
    ring_access(1'b1, ADDR_STEP_LIMIT, 32'd2, read_data, status);
    if (status != 2'd1)
      fail($sformatf("ring write during core reset returned status %0d", status));
    wait_cycles(10);
    core_reset_traffic(0, 120, 25);
    fail_plan[0] = 1;
    // the request reaches the core close to the end of the reset
    ring_start(1'b0, ADDR_ID, '0);
    while (ring_tx_q.size() != 0)
      @(posedge clk);
    wait_cycles(12);
    rst_n <= #(DRIVE_DELAY) 1'b1;
    ring_finish(1'b0, ADDR_ID, '0, read_data, status);
    if (status == 2'd0 && read_data !== ID_VALUE)
      fail($sformatf("ID read across the end of core reset returned %h", read_data));
    if (status == 2'd2)
      fail("ID read across the end of core reset returned status 2");
    wait_released(30, 6000);
    ring_check(ADDR_STEP_LIMIT);
    ring_check(ADDR_HOLE_TIMEOUT);
    ring_check(ADDR_POLICY + 2);
    ring_check(ADDR_ERROR_INJECT);

    // short reset from a middle beat, ring access right after it
    wait_released(60, 6000);
    reset_mid_codeword();
    wait_cycles(1);
    core_reset_traffic(0, 100, 30);
    fail_plan[0] = 2;
    rst_n <= #(DRIVE_DELAY) 1'b1;
    @(posedge ring_clk);
    ring_access(1'b0, ADDR_STEP_LIMIT, '0, read_data, status);
    if (status != 2'd0 || read_data !== 32'd8)
      fail($sformatf("STEP_LIMIT read after core reset: status %0d data %h", status, read_data));
    wait_released(100, 10000);
    wait_intake_idle();
    check_counters();

    // reset while the output stalls and the dies hold retries
    core_reset_traffic(100, 60, 50);
    ready_mode = READY_LOW;
    die_hold = {32'hFFFF_FFFF, $urandom};
    wait_intake_idle();
    wait_cycles(40);
    @(posedge clk);
    rst_n <= #(DRIVE_DELAY) 1'b0;
    wait_cycles(5);
    die_hold = '0;
    core_reset_traffic(0, 40, 25);
    rst_n <= #(DRIVE_DELAY) 1'b1;
    wait_released(40, 6000);
    wait_intake_idle();
    check_counters();

    // one-edge reset pulse on a middle beat
    core_reset_traffic(40, 40, 25);
    wait_released(45, 6000);
    reset_mid_codeword();
    rst_n <= #(DRIVE_DELAY) 1'b1;
    wait_cycles(1);
    core_reset_traffic(0, 40, 25);
    wait_released(40, 6000);
    wait_intake_idle();
    check_counters();

    // Without this event the check on in_ready at the edge from which the core reset acts has not run.
    $display("core_reset: %0d resets with in_valid high from a middle beat into the edge from which the core reset acts",
             middle_beat_resets);
    if (middle_beat_resets == 0)
      fail("no core reset held in_valid high from a middle beat into the edge from which the core reset acts");
  endtask

  // TEST: RING RESET
  task automatic test_ring_reset();
    logic [31:0] read_data;
    logic [1:0] status;
    int delay;
    int length;

    ring_write(ADDR_STEP_LIMIT, 32'd6);
    ring_write(ADDR_POLICY + 1, 32'h2AB);
    ready_mode = READY_RANDOM;
    ready_percent = 80;
    in_gap_percent = 5;
    busy_min = 2;
    busy_max = 60;
    return_min = 20;
    return_max = 200;
    add_traffic(0, 260, 25, 3);

    for (int round = 0; round < 8; round++) begin
      wait_cycles(random_range(50, 200));
      // frame lost part way: request, handshake or response
      if (round % 2 == 0)
        ring_start(1'b0, ADDR_POLICY + 1, '0);
      else
        ring_start(1'b1, ADDR_POLICY + 1, 32'h2AB);
      delay = 2 * round + int'($urandom_range(2));
      repeat (delay) @(posedge ring_clk);
      length = (round % 3 == 0) ? 10 : random_range(1, 4);
      ring_rst_n <= #(DRIVE_DELAY) 1'b0;
      ring_tx_q.delete();
      @(posedge ring_clk);
      // a write sent during the reset must be ignored
      if (length >= 10)
        ring_push_frame(NODE, 8'h40, ADDR_STEP_LIMIT, 32'd1, 1'b0, 1'b1);
      repeat (length - 1) @(posedge ring_clk);
      ring_tx_q.delete();
      ring_rst_n <= #(DRIVE_DELAY) 1'b1;
      ring_responses.delete();
      ring_outstanding = 1'b1;
      ring_push_frame(NODE, 8'h00, ADDR_STEP_LIMIT, '0, 1'b0, 1'b0);
      ring_finish(1'b0, ADDR_STEP_LIMIT, '0, read_data, status);
      if (status != 2'd0 || read_data !== 32'd6)
        fail($sformatf("STEP_LIMIT after ring reset: status %0d data %h", status, read_data));
      ring_check(ADDR_POLICY + 1);
    end

    // a frame whose first symbol meets the first ring_clk edge out of ring reset
    for (int round = 0; round < 3; round++) begin
      ring_wait_idle();
      wait_cycles(random_range(10, 40));
      @(posedge ring_clk);
      ring_rst_n <= #(DRIVE_DELAY) 1'b0;
      repeat (round + 1) @(posedge ring_clk);
      @(negedge ring_clk);
      ring_responses.delete();
      ring_outstanding = 1'b1;
      ring_push_frame(NODE, 8'h00, ADDR_STEP_LIMIT, '0, 1'b0, 1'b1);
      @(posedge ring_clk);
      ring_rst_n <= #(DRIVE_DELAY) 1'b1;
      ring_finish(1'b0, ADDR_STEP_LIMIT, '0, read_data, status);
      if (status != 2'd0 || read_data !== 32'd6)
        fail($sformatf("STEP_LIMIT read in the first cycle after ring reset: status %0d data %h", status, read_data));
    end

    wait_released(260, 20000);
    wait_intake_idle();
    check_counters();
  endtask

  // TEST: RING ACCESS
  task automatic test_ring_access();
    logic [31:0] read_data;
    logic [31:0] value;
    logic [31:0] want;
    logic [1:0] status;
    logic [7:0] address;
    logic [7:0] unmapped [$];
    bit writable;
    longint latency;
    int sweep_end;
    int step_size;
    int long_reset;

    // reset values
    for (int a = 0; a < 256; a++) begin
      address = 8'(a);
      if (register_expected(address, want, writable))
        ring_check(address);
    end

    // unmapped addresses
    unmapped = '{8'h05, 8'h0F, 8'h29, 8'h30, 8'h7F, 8'h80, 8'hFF};
    foreach (unmapped[i]) begin
      ring_access(1'b0, unmapped[i], '0, read_data, status);
      if (status != 2'd2)
        fail($sformatf("read of unmapped address %h returned status %0d", unmapped[i], status));
      if (i % 2 == 0) begin
        value = $urandom;
        ring_access(1'b1, unmapped[i], value, read_data, status);
        if (status != 2'd2)
          fail($sformatf("write to unmapped address %h returned status %0d", unmapped[i], status));
      end
    end

    // read-write registers take their listed bits only
    for (int a = 0; a < 256; a++) begin
      address = 8'(a);
      if (register_expected(address, want, writable) && writable) begin
        value = $urandom;
        if (address == ADDR_ERROR_INJECT)
          value[0] = 1'b0;
        ring_write(address, value);
        ring_check(address);
        if (address < ADDR_POLICY || address == ADDR_POLICY + 15) begin
          value = ~value;
          if (address == ADDR_ERROR_INJECT)
            value[0] = 1'b0;
          ring_write(address, value);
          ring_check(address);
        end
      end
    end

    // read-only registers refuse writes
    for (int a = 0; a < 256; a++) begin
      address = 8'(a);
      if (register_expected(address, want, writable) && !writable) begin
        ring_access(1'b1, address, $urandom, read_data, status);
        if (status != 2'd2)
          fail($sformatf("write to read-only address %h returned status %0d", address, status));
      end
    end
    ring_check(ADDR_ID);
    check_counters();

    // frames for other nodes pass through
    for (int i = 0; i < 6; i++) begin
      ring_wait_idle();
      address = (i == 0) ? 8'h00 : (i == 1) ? 8'h20 : (i == 2) ? 8'h22 : (i == 3) ? 8'hA1 : 8'($urandom);
      if (address == NODE)
        address = 8'h13;
      ring_push_frame(address, 8'($urandom), 8'($urandom), $urandom, 1'b1, 1'b0);
      ring_wait_idle();
      repeat (3) @(posedge ring_clk);
    end

    // symbols that arrive while the node answers are dropped
    for (int i = 0; i < 3; i++) begin
      ring_start(1'b0, ADDR_POLICY + 8'(i), '0);
      while (ring_rx_count < 2 && ring_responses.size() == 0)
        @(posedge ring_clk);
      for (int k = 0; k < 3; k++)
        ring_tx_q.push_back({2'b00, (k == 0) ? NODE : 8'($urandom)});
      ring_finish(1'b0, ADDR_POLICY + 8'(i), '0, read_data, status);
      void'(register_expected(ADDR_POLICY + 8'(i), want, writable));
      if (status != 2'd0 || read_data !== want)
        fail($sformatf("POLICY%0d read with symbols arriving during the response: status %0d data %h", i,
                       status, read_data));
      ring_check(ADDR_ID);
    end

    // counters, drops and protocol errors
    ring_write(ADDR_STEP_LIMIT, 32'd4);
    ring_write(ADDR_HOLE_TIMEOUT, 32'd200000);
    ring_write(ADDR_ERROR_INJECT, 32'h0000_0A6B);
    ready_mode = READY_LOW;
    die_hold = '1;
    begin
      codeword_job job;
      // one past the window, into the empty head slot
      job = new(16'd64);
      job.pass_mode = 1;
      job.ignore_window = 1'b1;
      first_queue.push_back(job);
      void'(add_codeword(0, 0));
      void'(add_codeword(1, 1));
      job = add_codeword(2, 0);
      job.last_beats = 16'h0000;
      job = add_codeword(3, 0);
      job.last_beats = 16'h8020;
      void'(add_codeword(4, 0));
      void'(add_codeword(5, 0));
      job = new(16'd0);
      job.pass_mode = 1;
      job.ignore_window = 1'b1;
      first_queue.push_back(job);
      job = new(16'd1);
      job.pass_mode = 0;
      job.ignore_window = 1'b1;
      first_queue.push_back(job);
      job = new(16'd70);
      job.pass_mode = 1;
      job.ignore_window = 1'b1;
      first_queue.push_back(job);
      job = new(16'hFFFF);
      job.pass_mode = 0;
      job.ignore_window = 1'b1;
      first_queue.push_back(job);
    end
    wait_intake_idle();
    wait_cycles(100);
    if (count[DROPS] != 5 || count[PROTOCOL_ERRORS] != 2)
      fail($sformatf("bench model counted %0d drops and %0d protocol errors", count[DROPS], count[PROTOCOL_ERRORS]));
    check_counters();
    ring_check(ADDR_ERROR_INJECT);
    die_hold = '0;
    ready_mode = READY_HIGH;
    wait_released(6, 4000);
    check_counters();
    ring_check(ADDR_ERROR_INJECT);

    // core reset at every phase of a ring handshake
    ring_access(1'b0, ADDR_ID, '0, read_data, status);
    latency = ring_first_rx_ring_cycle - ring_last_tx_ring_cycle;
    sweep_end = int'(latency) * 10 + 20;
    long_reset = int'(latency + 7) * 10 + 80;
    step_size = (sweep_end + 13) / 14;
    if (step_size < 1)
      step_size = 1;
    $display("ring_access: response %0d ring cycles after the request, reset sweep of %0d core cycles",
             latency, sweep_end);
    for (int offset_cycles = 0; offset_cycles <= sweep_end; offset_cycles += step_size) begin
      bit write;
      bit covered;
      int length;
      longint release_cycle;
      logic [1:0] write_status;
      write = (offset_cycles / step_size) % 2 == 0;
      covered = (offset_cycles / step_size) % 4 >= 2;
      length = covered ? long_reset : 3;
      value = 32'(1 + (offset_cycles / step_size) % 7);
      if (write)
        ring_start(1'b1, ADDR_STEP_LIMIT, value);
      else
        ring_start(1'b0, ADDR_ID, '0);
      while (ring_tx_q.size() != 0)
        @(posedge clk);
      repeat (offset_cycles) @(posedge clk);
      rst_n <= #(DRIVE_DELAY) 1'b0;
      repeat (length) @(posedge clk);
      rst_n <= #(DRIVE_DELAY) 1'b1;
      release_cycle = cycle;
      // a reset that outlasts the handshake must see the response inside it
      if (covered && (ring_outstanding || ring_response_cycle > release_cycle))
        fail($sformatf("no ring response within a %0d-cycle core reset starting %0d cycles after the request",
                       length, offset_cycles));
      if (write) begin
        // the write may land before the reset, which undoes it, or after it
        ring_finish(1'b1, ADDR_STEP_LIMIT, value, read_data, write_status);
        if (write_status > 2'd1)
          fail($sformatf("write with a core reset %0d cycles in returned status %0d", offset_cycles, write_status));
        step_limit = 4'd8;
        ring_access(1'b0, ADDR_STEP_LIMIT, '0, read_data, status);
        if (status != 2'd0)
          fail($sformatf("STEP_LIMIT read after the sweep reset returned status %0d", status));
        else if (read_data === value && write_status == 2'd0 && !covered)
          step_limit = value[3:0];
        else if (read_data !== 32'd8)
          fail($sformatf("STEP_LIMIT reads %h after a write answered with status %0d and a core reset %0d cycles in",
                         read_data, write_status, offset_cycles));
      end else begin
        ring_finish(1'b0, ADDR_ID, '0, read_data, status);
        if (status == 2'd0 && read_data !== ID_VALUE)
          fail($sformatf("ID read with a core reset %0d cycles in returned %h", offset_cycles, read_data));
        if (status == 2'd2)
          fail("ID read with a core reset returned status 2");
      end
    end
    ring_write(ADDR_STEP_LIMIT, 32'd8);
    ring_check(ADDR_ID);
    ring_check(ADDR_HEAD);
    ring_check(ADDR_COUNTERS + ARRIVALS);
  endtask

  // TEST: RETRY EXHAUST
  task automatic test_retry_exhaust();
    int seq;
    int plan;
    logic [31:0] value;

    busy_min = 2;
    busy_max = 20;
    return_min = 20;
    return_max = 80;
    ready_mode = READY_HIGH;

    // default limit and policy, one codeword to the end of it
    void'(add_codeword(0, 99));
    add_traffic(1, 5, 0, 0);
    wait_released(6, 8000);
    if (count[ISSUES] != 8)
      fail($sformatf("%0d issues for a codeword failing to the default limit", count[ISSUES]));

    // small limit, own policy entries, rereads with new tags, offsets and dies
    for (int n = 0; n < 4; n++) begin
      value = $urandom;
      ring_write(ADDR_POLICY + 8'(n), value);
    end
    ring_write(ADDR_STEP_LIMIT, 32'd3);
    seq = 6;
    for (int i = 0; i < 24; i++) begin
      plan = (i % 6 == 0) ? 99 : (i % 6 == 1) ? 3 : int'($urandom_range(3));
      void'(add_codeword(seq, plan));
      reread_new_fields[16'(seq)] = 1'b1;
      seq++;
    end
    wait_released(seq, 10000);

    // limit 0: a failure is final
    ring_write(ADDR_STEP_LIMIT, 32'd0);
    for (int i = 0; i < 8; i++) begin
      void'(add_codeword(seq, (i % 2 == 0) ? 99 : 0));
      seq++;
    end
    wait_released(seq, 4000);

    // limit 1, then 15 through the default entries
    ring_write(ADDR_STEP_LIMIT, 32'd1);
    for (int i = 0; i < 6; i++) begin
      void'(add_codeword(seq, i % 3));
      seq++;
    end
    wait_released(seq, 4000);
    ring_write(ADDR_STEP_LIMIT, 32'd15);
    void'(add_codeword(seq, 99));
    void'(add_codeword(seq + 1, 15));
    void'(add_codeword(seq + 2, 0));
    seq += 3;
    wait_released(seq, 10000);
    wait_intake_idle();
    check_counters();
  endtask

  // TEST: QUEUE FULL
  // head to a slot index
  task automatic advance_head(int index, inout int seq);
    while (seq % WINDOW != index) begin
      void'(add_codeword(seq, 0));
      seq++;
    end
    wait_released(seq, 4000);
  endtask

  task automatic wait_issues(int number, int limit);
    int waited;
    waited = 0;
    while (issue_log.size() < number) begin
      @(posedge clk);
      waited++;
      if (waited > limit)
        fatal($sformatf("%0d of %0d issues after %0d cycles", issue_log.size(), number, limit));
    end
  endtask

  task automatic check_issue_order(int expected [$], string name);
    if (issue_log.size() < expected.size()) begin
      fail($sformatf("%s: %0d issues, expected %0d", name, issue_log.size(), expected.size()));
      return;
    end
    foreach (expected[i]) begin
      if (issue_log[i] != expected[i]) begin
        fail($sformatf("%s: issue %0d was seq %0d, expected seq %0d", name, i, issue_log[i], expected[i]));
        return;
      end
    end
  endtask

  // All dies rise in one cycle. With nothing waiting for an entry, the first issue of each die leaves
  // oldest first, one per cycle.
  task automatic order_wave(inout int seq);
    codeword_job job;
    int expected [$];
    bit used [64];
    logic [5:0] wave_die [RETRY_DEPTH];
    die_hold = '1;
    busy_min = 150;
    busy_max = 150;
    for (int k = 0; k < RETRY_DEPTH; k++)
      wave_die[k] = 6'(16 + k);
    wave_die[5] = wave_die[4];
    wave_die[20] = wave_die[9];
    wave_die[21] = wave_die[9];
    wave_die[RETRY_DEPTH - 1] = wave_die[RETRY_DEPTH - 2];
    for (int k = 0; k < RETRY_DEPTH; k++) begin
      job = add_codeword(seq + k, 1);
      job.die = wave_die[k];
    end
    wait_intake_idle();
    wait_cycles(40);
    foreach (used[d])
      used[d] = 1'b0;
    for (int k = 0; k < RETRY_DEPTH; k++) begin
      if (!used[wave_die[k]])
        expected.push_back(seq + k);
      used[wave_die[k]] = 1'b1;
    end
    issue_log.delete();
    issue_cycle_log.delete();
    die_hold = '0;
    wait_issues(expected.size(), 400);
    check_issue_order(expected, "wave");
    for (int i = 1; i < expected.size(); i++)
      if (issue_cycle_log[i] != issue_cycle_log[0] + i)
        fail($sformatf("wave: issue %0d left %0d cycles after the first", i, issue_cycle_log[i] - issue_cycle_log[0]));
    wait_released(seq + RETRY_DEPTH, 3000);
    seq += RETRY_DEPTH;
    busy_min = 5;
    busy_max = 30;
  endtask

  // Entries are freed from the last to the first, so the codewords waiting on one die go in against
  // the entry order. They sit on both sides of the head's slot index and must still enter oldest first.
  task automatic order_reverse_fill(inout int seq, input logic [5:0] die_x);
    codeword_job job;
    int expected [$];
    int offsets [$];
    int issued;
    die_hold = '1;
    issued = count[ISSUES];
    for (int k = 0; k < RETRY_DEPTH; k++) begin
      job = add_codeword(seq + 28 + k, 1);
      job.die = 6'(32 + k);
    end
    wait_intake_idle();
    wait_cycles(40);
    for (int offset = 63; offset >= 28 + RETRY_DEPTH; offset--)
      offsets.push_back(offset);
    for (int offset = 27; offset >= 0; offset--)
      offsets.push_back(offset);
    offsets.shuffle();
    foreach (offsets[i]) begin
      job = add_codeword(seq + offsets[i], 1);
      job.die = die_x;
    end
    wait_intake_idle();
    wait_cycles(40);
    if (count[ISSUES] != issued)
      fail("issue to a die that was never ready");

    issue_log.delete();
    for (int k = RETRY_DEPTH - 1; k >= 0; k--) begin
      die_hold[32 + k] = 1'b0;
      wait_issues(RETRY_DEPTH - k, 200);
      if (issue_log[RETRY_DEPTH - 1 - k] != seq + 28 + k)
        fail($sformatf("reverse fill: die %0d issued seq %0d, expected %0d", 32 + k, issue_log[RETRY_DEPTH - 1 - k],
                       seq + 28 + k));
      wait_cycles(16);
    end

    issue_log.delete();
    die_hold[die_x] = 1'b0;
    wait_issues(64 - RETRY_DEPTH, 4000);
    for (int offset = 0; offset < 28; offset++)
      expected.push_back(seq + offset);
    for (int offset = 28 + RETRY_DEPTH; offset < 64; offset++)
      expected.push_back(seq + offset);
    check_issue_order(expected, "reverse fill");
    die_hold = '0;
    wait_released(seq + 64, 4000);
    seq += 64;
  endtask

  // one die, one issue per rise of its ready
  task automatic order_one_die(inout int seq, input logic [5:0] die_y);
    codeword_job job;
    int expected [$];
    die_hold = '1;
    for (int k = 0; k < 32; k++) begin
      job = add_codeword(seq + k, 1);
      job.die = die_y;
      expected.push_back(seq + k);
    end
    wait_intake_idle();
    wait_cycles(40);
    issue_log.delete();
    die_hold[die_y] = 1'b0;
    wait_issues(32, 4000);
    check_issue_order(expected, "one die");
    die_hold = '0;
    wait_released(seq + 32, 4000);
    seq += 32;
  endtask

  task automatic test_queue_full();
    codeword_job job;
    int failing;
    int die_last_seq [64];
    int seq;

    ready_mode = READY_HIGH;
    die_hold = '1;
    busy_min = 5;
    busy_max = 40;
    return_min = 30;
    return_max = 150;

    // 48 failing codewords among 64, dies held not ready
    failing = 0;
    for (int i = 0; i < 64; i++) begin
      if (i % 4 != 3) begin
        job = add_codeword(i, 1);
        job.die = 6'(failing % 16);
        failing++;
      end else begin
        job = add_codeword(i, 0);
        job.die = 6'(16 + $urandom_range(47));
      end
    end
    if (failing <= RETRY_DEPTH)
      fatal("queue_full must fail more codewords than the retry queue holds");
    wait_intake_idle();
    wait_cycles(300);
    if (count[ISSUES] != 0)
      fail("issue to a die that was never ready");
    if (released_count != 0)
      fail("release past a failing head");
    ring_check(ADDR_COUNTERS + FAILS);
    ring_check(ADDR_COUNTERS + ISSUES);

    // release every die at once
    issue_log.delete();
    die_hold = '0;
    wait_released(64, 10000);
    if (issue_log.size() != 48)
      fail($sformatf("%0d issues for 48 failing codewords", issue_log.size()));
    for (int i = 0; i < 16 && i < issue_log.size(); i++)
      if (issue_log[i] != i + i / 3)
        fail($sformatf("issue %0d was seq %0d, expected seq %0d (oldest first)", i, issue_log[i], i + i / 3));
    for (int d = 0; d < 64; d++)
      die_last_seq[d] = -1;
    foreach (issue_log[i]) begin
      int d;
      d = int'(die[16'(issue_log[i])]);
      if (issue_log[i] < die_last_seq[d])
        fail($sformatf("die %0d got seq %0d after seq %0d", d, issue_log[i], die_last_seq[d]));
      die_last_seq[d] = issue_log[i];
    end

    // many retries on few dies, dies held and released at random
    seq = 64;
    for (int i = 0; i < 160; i++) begin
      job = add_codeword(seq, random_plan(45, 3));
      job.die = 6'($urandom_range(7));
      seq++;
    end
    while (released_count < seq) begin
      wait_cycles(random_range(20, 120));
      die_hold = {56'd0, 8'($urandom)};
      if (cycle - reset_release_cycle > 40000)
        fatal("queue_full traffic did not finish");
    end
    die_hold = '0;
    wait_released(seq, 4000);
    wait_intake_idle();
    check_counters();

    // two codewords on one die, with its ready raised again 1, 2 and 5 cycles after each capture
    for (int i = 0; i < 3; i++) begin
      busy_min = (i == 0) ? 1 : (i == 1) ? 2 : 5;
      busy_max = busy_min;
      for (int held = 0; held < 2; held++) begin
        die_hold[9] = held[0];
        for (int k = 0; k < 2; k++) begin
          job = add_codeword(seq + k, 2);
          job.die = 6'd9;
          job.gap_percent = 0;
        end
        wait_intake_idle();
        wait_cycles(20);
        die_hold[9] = 1'b0;
        seq += 2;
        wait_released(seq, 3000);
      end
    end

    // age order across the slot wrap, against the entry order, and on one die
    busy_min = 5;
    busy_max = 30;
    advance_head(40, seq);
    order_wave(seq);
    advance_head(12, seq);
    order_reverse_fill(seq, 6'd5);
    advance_head(16, seq);
    order_reverse_fill(seq, 6'd6);
    order_one_die(seq, 6'd7);
    wait_intake_idle();
    check_counters();
  endtask

  // TEST: HOLE TIMEOUT
  // Limits of 1 to 8 cycles end a failing head during its enqueue, pick, grant or issue. A later
  // codeword on the same die must still be issued.
  task automatic timeout_short_limits(inout int seq);
    codeword_job job;
    for (int limit = 1; limit <= 8; limit++) begin
      ring_write(ADDR_HOLE_TIMEOUT, 32'(limit));
      job = add_codeword(seq, 1);
      job.die = 6'(40 + limit);
      reread_delay[16'(seq)] = 300;
      expect_timeout[16'(seq)] = 1'b1;
      timeout_trigger[16'(seq)] = seq;
      wait_released(seq + 1, 1000);
      seq++;
      ring_write(ADDR_HOLE_TIMEOUT, 32'd200000);
      job = add_codeword(seq, 1);
      job.die = 6'(40 + limit);
      wait_released(seq + 1, 2000);
      seq++;
    end
    while (reread_list.size() != 0 || current_job != null)
      @(posedge clk);
  endtask

  // A passing head stalled by the DMA lets 32 failing codewords on held dies fill every queue entry,
  // so each entry is purged once by a timeout.
  task automatic timeout_purge_every_entry(inout int seq);
    codeword_job job;
    int first;
    int issued;
    first = seq;
    ring_write(ADDR_HOLE_TIMEOUT, 32'd40);
    die_hold = '1;
    ready_mode = READY_LOW;
    void'(add_codeword(seq, 0));
    for (int k = 1; k <= 32; k++) begin
      job = add_codeword(seq + k, 1);
      job.die = 6'(k);
      expect_timeout[16'(seq + k)] = 1'b1;
      timeout_trigger[16'(seq + k)] = seq + k;
    end
    wait_intake_idle();
    wait_cycles(40);
    ready_mode = READY_HIGH;
    wait_released(seq + 33, 6000);
    seq += 33;
    issued = count[ISSUES];
    die_hold = '0;
    wait_cycles(100);
    if (count[ISSUES] != issued)
      fail($sformatf("%0d issues for timed-out codewords", count[ISSUES] - issued));

    ring_write(ADDR_HOLE_TIMEOUT, 32'd200000);
    add_traffic(seq, first + 64 - seq, 0, 0);
    seq = first + 64;
    for (int k = 1; k <= 8; k++) begin
      job = add_codeword(seq, 1);
      job.die = 6'(k);
      seq++;
    end
    wait_released(seq, 4000);
    if (count[ISSUES] != issued + 8)
      fail($sformatf("%0d issues for 8 failing codewords on the dies of timed-out ones", count[ISSUES] - issued));
  endtask

  // Rereads of timed-out codewords return with the head at s + 1, s + 63 and s + 64. Nothing younger
  // is sent before they return, so the head waits there.
  task automatic timeout_late_rereads(inout int seq);
    codeword_job job;
    int late [3] = '{1, 63, 64};
    ring_write(ADDR_HOLE_TIMEOUT, 32'd64);
    foreach (late[i]) begin
      job = add_codeword(seq, 1);
      reread_wait_released[16'(seq)] = seq + late[i];
      expect_timeout[16'(seq)] = 1'b1;
      timeout_trigger[16'(seq)] = seq;
      add_traffic(seq + 1, late[i] - 1, 0, 0);
      wait_released(seq + late[i], 6000);
      while (reread_list.size() != 0 || current_job != null)
        @(posedge clk);
      wait_cycles(20);
      seq += late[i];
    end
    ring_check(ADDR_COUNTERS + DROPS);
    add_traffic(seq, 2, 0, 0);
    seq += 2;
    wait_released(seq, 2000);
  endtask

  // The head is missing while the next codeword is held, then arrives from 8 cycles before to 8
  // cycles after the timeout. It is either taken or dropped, and leaves exactly once.
  task automatic timeout_arrival_race(inout int seq, input bit pass);
    codeword_job job;
    int limit;
    limit = 64;
    ring_write(ADDR_HOLE_TIMEOUT, 32'(limit));
    if (!pass)
      die_hold = '1;
    for (int offset = -8; offset <= 8; offset++) begin
      void'(add_codeword(seq + 1, 0));
      while (!arrived[16'(seq + 1)])
        @(posedge clk);
      job = add_codeword(seq, pass ? 0 : 1);
      job.start_cycle = first_in[16'(seq + 1)] + limit + offset - 1;
      job.gap_percent = 0;
      job.tag = 16'($urandom_range(16'hFFFF, 1));
      race_arrival[16'(seq)] = 1'b1;
      expect_timeout[16'(seq)] = 1'b1;
      timeout_trigger[16'(seq)] = seq + 1;
      wait_released(seq + 2, 2000);
      seq += 2;
    end
    die_hold = '0;
    wait_cycles(50);
    check_counters();
  endtask

  task automatic test_hole_timeout();
    codeword_job job;
    int timeout;
    int released_before;
    int seq;
    timeout = 160;
    timeout_check = 1'b1;
    ready_mode = READY_HIGH;
    busy_min = 2;
    busy_max = 10;
    return_min = 30;
    return_max = 60;
    ring_write(ADDR_HOLE_TIMEOUT, 32'(timeout));
    ring_check(ADDR_HOLE_TIMEOUT);

    // reread that comes back too late
    void'(add_codeword(0, 0));
    void'(add_codeword(1, 1));
    reread_delay[1] = 5 * timeout;
    expect_timeout[1] = 1'b1;
    timeout_trigger[1] = 1;
    add_traffic(2, 3, 0, 0);
    wait_released(5, 3000);
    while (reread_list.size() != 0 || current_job != null)
      @(posedge clk);
    wait_cycles(20);

    // codeword that never arrives, then arrives late
    expect_timeout[5] = 1'b1;
    timeout_trigger[5] = 6;
    add_traffic(6, 3, 0, 0);
    wait_released(9, 3000);
    job = new(16'd5);
    job.pass_mode = 1;
    job.ignore_window = 1'b1;
    first_queue.push_back(job);
    wait_intake_idle();

    // idle for ten timeouts with nothing outstanding
    released_before = released_count;
    wait_cycles(10 * timeout);
    if (released_count != released_before)
      fail("release during an idle gap");
    ring_check(ADDR_COUNTERS + TIMEOUTS);
    job = add_codeword(9, 0);
    job.gap_percent = 40;
    wait_released(10, 2000);

    // holes in a row, each shorter than the timeout but longer together
    for (int s = 10; s < 13; s++) begin
      void'(add_codeword(s, 1));
      reread_hole_hold[16'(s)] = timeout * 55 / 100;
    end
    wait_released(13, 3000);

    // a hole in retry wait times out and is purged from the queue
    job = add_codeword(13, 1);
    job.die = 6'd9;
    die_hold[9] = 1'b1;
    expect_timeout[13] = 1'b1;
    timeout_trigger[13] = 13;
    void'(add_codeword(14, 0));
    wait_released(15, 3000);
    die_hold[9] = 1'b0;
    wait_cycles(100);

    // zero acts as one
    ring_write(ADDR_HOLE_TIMEOUT, 32'd0);
    ring_check(ADDR_HOLE_TIMEOUT);
    expect_timeout[15] = 1'b1;
    timeout_trigger[15] = 16;
    void'(add_codeword(16, 0));
    wait_released(17, 2000);

    // failing heads time out while they are still entering the retry queue
    die_hold[20] = 1'b1;
    die_hold[22] = 1'b1;
    for (int s = 17; s < 23; s++) begin
      job = add_codeword(s, 1);
      job.die = 6'(s);
      job.gap_percent = 10 * (s - 17);
      reread_delay[16'(s)] = 400;
      expect_timeout[16'(s)] = 1'b1;
      timeout_trigger[16'(s)] = s;
      wait_released(s + 1, 1000);
    end
    die_hold = '0;
    while (reread_list.size() != 0 || current_job != null)
      @(posedge clk);
    check_counters();
    if (count[TIMEOUTS] != 10 || count[DROPS] < 2)
      fail($sformatf("bench model counted %0d timeouts and %0d drops", count[TIMEOUTS], count[DROPS]));
    seq = 23;

    timeout_short_limits(seq);
    timeout_purge_every_entry(seq);
    timeout_late_rereads(seq);
    timeout_arrival_race(seq, 1'b0);
    timeout_arrival_race(seq, 1'b1);

    ring_write(ADDR_HOLE_TIMEOUT, 32'd200000);
    wait_intake_idle();
    check_counters();
    $display("hole_timeout: %0d timeouts, %0d drops, %0d arrivals lost to the timeout", count[TIMEOUTS],
             count[DROPS], race_dropped);
  endtask

  // TEST: BACKPRESSURE
  bit counter_reader_on = 1'b0;

  task automatic test_backpressure();
    codeword_job job;
    int total;
    int phase;
    total = 220;
    in_gap_percent = 10;
    busy_min = 2;
    busy_max = 50;
    return_min = 20;
    return_max = 200;
    add_traffic(0, total, 20, 2);
    phase = 0;
    counter_reader_on = 1'b1;
    fork
      while (counter_reader_on) begin
        ring_check_range(ADDR_COUNTERS + ARRIVALS);
        ring_check_range(ADDR_COUNTERS + RELEASES);
        ring_check_range(ADDR_COUNTERS + ISSUES);
        ring_check_range(ADDR_HEAD);
      end
    join_none
    while (released_count < total) begin
      case (phase % 7)
        0: begin ready_mode = READY_RANDOM; ready_percent = 50; end
        1: begin ready_mode = READY_RANDOM; ready_percent = 90; end
        2: begin ready_mode = READY_RANDOM; ready_percent = 10; end
        3: ready_mode = READY_ALTERNATE;
        4: ready_mode = READY_LOW;
        5: ready_mode = READY_BURST;
        default: ready_mode = READY_SPARSE;
      endcase
      phase++;
      wait_cycles(random_range(100, 250));
      if (cycle - reset_release_cycle > 40000)
        fatal("backpressure traffic did not finish");
    end
    ready_mode = READY_HIGH;
    wait_released(total, 2000);
    counter_reader_on = 1'b0;
    ring_wait_idle();
    wait_intake_idle();
    check_counters();

    // an arrival for the head's slot while the head is still leaving
    ready_mode = READY_LOW;
    void'(add_codeword(total, 0));
    wait_intake_idle();
    wait_cycles(20);
    ready_mode = READY_HIGH;
    while (rel_beat < 5)
      @(posedge clk);
    ready_mode = READY_LOW;
    job = new(16'(total + WINDOW));
    job.pass_mode = 1;
    job.ignore_window = 1'b1;
    first_queue.push_back(job);
    wait_intake_idle();
    wait_cycles(20);
    ready_mode = READY_HIGH;
    wait_released(total + 1, 1000);
    ring_check(ADDR_COUNTERS + DROPS);
    ring_check(ADDR_COUNTERS + ARRIVALS);
  endtask

  // TEST: BANK CONFLICT
  task automatic test_bank_conflict();
    int seq;
    seq = 0;

    // a backlog is read while new codewords are written, with the phase walking
    ready_mode = READY_LOW;
    add_traffic(seq, 24, 0, 0);
    seq += 24;
    wait_intake_idle();
    ready_mode = READY_RANDOM;
    ready_percent = 97;
    in_gap_percent = 3;
    add_traffic(seq, 120, 0, 0);
    seq += 120;
    wait_released(seq, 6000);

    // each start offset between the write and the read streams
    for (int phase = 0; phase < 8; phase++) begin
      ready_mode = READY_LOW;
      in_gap_percent = 0;
      add_traffic(seq, 4, 0, 0);
      seq += 4;
      wait_intake_idle();
      wait_cycles(8);
      add_traffic(seq, 8, 0, 0);
      seq += 8;
      wait_cycles(phase % 4 + 16 * (phase / 4));
      ready_mode = READY_HIGH;
      wait_released(seq, 3000);
    end

    // release close behind intake
    ready_mode = READY_HIGH;
    in_gap_percent = 15;
    add_traffic(seq, 60, 10, 1);
    seq += 60;
    wait_released(seq, 6000);
    wait_intake_idle();
    check_counters();
  endtask

  // TEST: CRC INJECT
  task automatic arm_injection(int beat, int bit_index);
    ring_write(ADDR_ERROR_INJECT, {18'd0, 9'(bit_index), 4'(beat), 1'b1});
    ring_check(ADDR_ERROR_INJECT);
  endtask

  task automatic test_crc_inject();
    codeword_job job;
    int seq;
    busy_min = 2;
    busy_max = 10;
    return_min = 200;
    return_max = 250;
    ready_mode = READY_HIGH;

    add_traffic(0, 10, 0, 0);
    wait_released(10, 2000);

    // a failing codeword is not written, so the flip goes to the next passing one
    arm_injection(3, 100);
    void'(add_codeword(10, 1));
    void'(add_codeword(11, 0));
    wait_released(12, 2000);
    ring_check(ADDR_ERROR_INJECT);

    // a dropped arrival is not written either
    ready_mode = READY_LOW;
    void'(add_codeword(12, 0));
    wait_intake_idle();
    arm_injection(15, 511);
    job = new(16'd12);
    job.pass_mode = 1;
    job.ignore_window = 1'b1;
    first_queue.push_back(job);
    void'(add_codeword(13, 0));
    wait_intake_idle();
    ready_mode = READY_HIGH;
    wait_released(14, 2000);
    ring_check(ADDR_ERROR_INJECT);

    // first beat, first bit, and random places
    arm_injection(0, 0);
    add_traffic(14, 3, 0, 0);
    wait_released(17, 2000);
    seq = 17;
    for (int i = 0; i < 4; i++) begin
      arm_injection(int'($urandom_range(15)), int'($urandom_range(511)));
      add_traffic(seq, 3, 30, 1);
      seq += 3;
      wait_released(seq, 3000);
      ring_check(ADDR_ERROR_INJECT);
    end

    // a head that arrives back to back, then with 1 to 4 idle cycles before its last beat, released
    // while it arrives, first clean and then with a flip armed
    for (int armed = 0; armed < 2; armed++) begin
      for (int gap = 0; gap <= 4; gap++) begin
        if (armed)
          arm_injection(int'($urandom_range(15)), int'($urandom_range(511)));
        job = add_codeword(seq, 0);
        job.gap_percent = 0;
        job.last_gap = gap;
        seq++;
        wait_released(seq, 2000);
      end
      ring_check(ADDR_COUNTERS + CRC_ERRORS);
    end

    // with the arm bit clear, no value of the beat and bit fields changes the data
    in_gap_percent = 80;
    for (int b = 0; b < 512; b++) begin
      if (first_queue.size() < 4) begin
        add_traffic(seq, 8, 0, 0);
        seq += 8;
      end
      ring_write(ADDR_ERROR_INJECT, {18'd0, 9'(b), 4'(b % 16), 1'b0});
    end
    wait_released(seq, 4000);
    in_gap_percent = 0;
    wait_intake_idle();
    check_counters();
    if (count[CRC_ERRORS] != 12)
      fail($sformatf("bench model counted %0d CRC errors", count[CRC_ERRORS]));
  endtask

  // MAIN
  initial begin : main
    int seed;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    void'($value$plusargs("max_errors=%d", max_errors));
    start_resets();
    case (test_name)
      "workload": test_workload();
      "throughput": test_throughput();
      "latency": test_latency();
      "core_reset": test_core_reset();
      "ring_reset": test_ring_reset();
      "ring_access": test_ring_access();
      "retry_exhaust": test_retry_exhaust();
      "queue_full": test_queue_full();
      "hole_timeout": test_hole_timeout();
      "backpressure": test_backpressure();
      "bank_conflict": test_bank_conflict();
      "crc_inject": test_crc_inject();
      default: fatal($sformatf("unknown test %s", test_name));
    endcase
    finish_pass();
  end

  // WATCHDOG
  initial begin : watchdog
    longint limit;
    repeat (2) @(posedge clk);
    case (test_name)
      "workload", "ring_access": limit = 56000;
      "crc_inject": limit = 160000;
      default: limit = 40000;
    endcase
    while (cycle < limit)
      @(posedge clk);
    fatal($sformatf("watchdog: %s still running after %0d cycles", test_name, limit));
  end

endmodule
