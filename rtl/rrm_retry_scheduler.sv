// Retry queue: enqueue from the ring, oldest-first pick per ready die, issue to the sequencers.
module rrm_retry_scheduler #(
  parameter int RETRY_DEPTH = 24
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // north port
  input  logic [63:0]  chn_die_ready,
  output logic         chn_issue_valid,
  output logic [5:0]   chn_issue_die,
  output logic [15:0]  chn_issue_seq,
  output logic [15:0]  chn_issue_tag,
  output logic [7:0]   chn_issue_offset,
  output logic [7:0]   chn_issue_vref,
  output logic [1:0]   chn_issue_mode,

  input  logic [159:0] policy,

  // reorder ring
  input  logic [63:0]  waiting,
  input  logic [15:0]  head_seq,
  output logic         mark_valid,
  output logic [5:0]   mark_index,
  output logic [5:0]   query_index,
  input  logic [5:0]   query_die,
  input  logic [3:0]   query_step,
  output logic         issue_valid,
  output logic [5:0]   issue_index,
  input  logic         purge_valid,
  input  logic [5:0]   purge_index,

  // slot table enqueue read
  output logic         enq_rd_valid,
  input  logic         enq_rd_ready,
  output logic [5:0]   enq_rd_slot,
  input  logic         enq_rd_data_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [55:0]  enq_rd_data,    // the CRC field is not needed here
  /* verilator lint_on UNUSEDSIGNAL */

  output logic         event_issue
);

  localparam int ENTRY_BITS = 5;

  // DIE READY PORT REGISTERS
  logic [63:0] ready_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= '0;
    end else begin
      ready_q <= chn_die_ready;
    end
  end

  // QUEUE STATE
  logic [RETRY_DEPTH-1:0]       valid;
  logic [RETRY_DEPTH-1:0][5:0]  entry_die;
  logic [RETRY_DEPTH-1:0][5:0]  entry_index;
  logic [RETRY_DEPTH-1:0][3:0]  entry_step;
  wire  [RETRY_DEPTH-1:0][RETRY_DEPTH-1:0] older;     // older[i][j]: entry j was enqueued before entry i
  wire  [RETRY_DEPTH-1:0][RETRY_DEPTH-1:0] same_die;

  // ENQUEUE SEQUENCE
  typedef enum logic [2:0] {
    ENQ_IDLE,
    ENQ_READ,
    ENQ_WAIT1,
    ENQ_WAIT2,
    ENQ_CAPTURE,
    ENQ_WRITE
  } enq_state_t;

  enq_state_t             enq_state;
  logic [5:0]             enq_index;
  logic [15:0]            enq_seq;
  logic [5:0]             enq_die;
  logic [3:0]             enq_step;
  logic [15:0]            enq_tag;
  logic [7:0]             enq_offset;
  logic                   enq_purged;
  logic                   enq_write;
  logic [ENTRY_BITS-1:0]  enq_slot;
  logic                   queue_full;
  logic [63:0]            ahead_mask;
  logic [63:0]            ahead_waiting;
  logic [63:0]            pick_from;
  logic [63:0]            pick_onehot;
  logic [5:0]             pick_index;
  logic [RETRY_DEPTH-1:0] free_onehot;

  // oldest waiting sequence first: lowest index at or above the head, else the lowest
  always_comb begin
    for (int i = 0; i < 64; i++) begin
      ahead_mask[i] = 6'(i) >= head_seq[5:0];
    end
  end

  assign ahead_waiting = waiting & ahead_mask;
  assign pick_from = (ahead_waiting != 64'd0) ? ahead_waiting : waiting;
  assign pick_onehot = pick_from & (~pick_from + 64'd1);
  assign queue_full = &valid;
  assign free_onehot = ~valid & (valid + RETRY_DEPTH'(1));

  always_comb begin
    pick_index = '0;
    for (int i = 0; i < 64; i++) begin
      pick_index = pick_index | (pick_onehot[i] ? 6'(i) : 6'd0);
    end
  end

  always_comb begin
    enq_slot = '0;
    for (int i = 0; i < RETRY_DEPTH; i++) begin
      enq_slot = enq_slot | (free_onehot[i] ? ENTRY_BITS'(i) : '0);
    end
  end

  assign enq_write = (enq_state == ENQ_WRITE) && !enq_purged && !(purge_valid && (purge_index == enq_index));
  assign mark_valid = enq_state == ENQ_READ;
  assign mark_index = enq_index;
  assign query_index = enq_index;
  assign enq_rd_valid = enq_state == ENQ_READ;
  assign enq_rd_slot = enq_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enq_state <= ENQ_IDLE;
      enq_index <= '0;
      enq_seq <= '0;
      enq_die <= '0;
      enq_step <= '0;
      enq_tag <= '0;
      enq_offset <= '0;
      enq_purged <= 1'b0;
    end else begin
      case (enq_state)
        ENQ_IDLE: begin
          enq_purged <= purge_valid && (purge_index == pick_index);
          if ((waiting != 64'd0) && !queue_full) begin
            enq_index <= pick_index;
            enq_state <= ENQ_READ;
          end
        end
        ENQ_READ: begin
          enq_seq <= head_seq + {10'd0, enq_index - head_seq[5:0]};
          enq_die <= query_die;
          enq_step <= query_step;
          if (enq_rd_ready) begin
            enq_state <= ENQ_WAIT1;
          end
        end
        ENQ_WAIT1: begin
          enq_state <= ENQ_WAIT2;
        end
        ENQ_WAIT2: begin
          enq_state <= ENQ_CAPTURE;
        end
        ENQ_CAPTURE: begin
          if (enq_rd_data_valid) begin
            enq_tag <= enq_rd_data[23:8];
            enq_offset <= enq_rd_data[7:0];
            enq_state <= ENQ_WRITE;
          end
        end
        default: begin
          enq_state <= ENQ_IDLE;
        end
      endcase
      if (purge_valid && (purge_index == enq_index) && (enq_state != ENQ_IDLE)) begin
        enq_purged <= 1'b1;
      end
    end
  end

  // QUEUE ENTRY STORAGE
  // Entry fields and both matrices change only on an enqueue write, so one gate covers them.
  logic queue_clk;

  rrm_clock_gate u_queue_gate (
    .clk         (clk),
    .enable      (enq_write),
    .test_enable (scan_en),
    .gated_clk   (queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    for (int i = 0; i < RETRY_DEPTH; i++) begin
      if (enq_write && (enq_slot == ENTRY_BITS'(i))) begin
        entry_die[i] <= enq_die;
        entry_index[i] <= enq_index;
        entry_step[i] <= enq_step;
      end
    end
  end

  // Pair relations are kept once per pair (i < j) and mirrored.
  for (genvar i = 0; i < RETRY_DEPTH; i++) begin : g_row
    for (genvar j = i + 1; j < RETRY_DEPTH; j++) begin : g_pair
      logic first_older;    // entry i was enqueued before entry j
      logic pair_same_die;

      always_ff @(posedge queue_clk) begin
        if (enq_write && (enq_slot == ENTRY_BITS'(i))) begin
          first_older <= 1'b0;
          pair_same_die <= enq_die == entry_die[j];
        end else if (enq_write && (enq_slot == ENTRY_BITS'(j))) begin
          first_older <= 1'b1;
          pair_same_die <= enq_die == entry_die[i];
        end
      end

      assign older[j][i] = first_older;
      assign older[i][j] = !first_older;
      assign same_die[i][j] = pair_same_die;
      assign same_die[j][i] = pair_same_die;
    end
    assign older[i][i] = 1'b0;
    assign same_die[i][i] = 1'b0;
  end

  // PICK
  // One cycle from the registered die-ready bits to the registered one-hot grant.
  logic [RETRY_DEPTH-1:0] grant_q;
  logic [63:0]            hold;
  logic [63:0]            die_open;
  logic [RETRY_DEPTH-1:0] blocked;
  logic [RETRY_DEPTH-1:0] eligible;
  logic [RETRY_DEPTH-1:0] grant;
  logic                   pick_hold;

  assign die_open = ready_q & ~hold;
  assign pick_hold = enq_state == ENQ_CAPTURE;

  always_comb begin
    for (int i = 0; i < RETRY_DEPTH; i++) begin
      blocked[i] = |(grant_q & same_die[i]);
      eligible[i] = valid[i] && die_open[entry_die[i]] && !blocked[i];
    end
    for (int i = 0; i < RETRY_DEPTH; i++) begin
      grant[i] = eligible[i] && !pick_hold && ((eligible & older[i]) == '0);
    end
  end

  // purge of a timed-out codeword that is still queued
  logic [RETRY_DEPTH-1:0] purged;

  always_comb begin
    for (int i = 0; i < RETRY_DEPTH; i++) begin
      purged[i] = purge_valid && (entry_index[i] == purge_index);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      grant_q <= '0;
    end else begin
      for (int i = 0; i < RETRY_DEPTH; i++) begin
        if (enq_write && (enq_slot == ENTRY_BITS'(i))) begin
          valid[i] <= 1'b1;
        end else if (grant[i] || purged[i]) begin
          valid[i] <= 1'b0;
        end
      end
      grant_q <= grant;
    end
  end

  // GRANT STAGE
  logic                  granted;
  logic [ENTRY_BITS-1:0] grant_slot;
  logic [5:0]            grant_die;
  logic [5:0]            grant_index;
  logic [3:0]            grant_step;

  always_comb begin
    grant_slot = '0;
    grant_die = '0;
    grant_index = '0;
    grant_step = '0;
    for (int i = 0; i < RETRY_DEPTH; i++) begin
      grant_slot = grant_slot | (grant_q[i] ? ENTRY_BITS'(i) : '0);
      grant_die = grant_die | (grant_q[i] ? entry_die[i] : 6'd0);
      grant_index = grant_index | (grant_q[i] ? entry_index[i] : 6'd0);
      grant_step = grant_step | (grant_q[i] ? entry_step[i] : 4'd0);
    end
  end

  assign granted = grant_q != '0;

  // hold-off until the die's registered ready has been seen low after the issue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold <= '0;
    end else begin
      for (int d = 0; d < 64; d++) begin
        if (granted && (grant_die == 6'(d))) begin
          hold[d] <= 1'b1;
        end else if (!ready_q[d]) begin
          hold[d] <= 1'b0;
        end
      end
    end
  end

  // DESCRIPTOR MEMORY
  logic [45:0] descriptor;

  rrm_sram_32x46 u_descriptors (
    .clk   (clk),
    .ce    (enq_write || granted),
    .we    (enq_write),
    .addr  (enq_write ? enq_slot : grant_slot),
    .wdata ({enq_seq, enq_die, enq_tag, enq_offset}),
    .rdata (descriptor)
  );

  // ISSUE STAGE
  logic       read_valid;
  logic [5:0] read_index;
  logic [3:0] read_step;
  logic [9:0] policy_entry;
  logic [3:0] policy_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_index <= '0;
      read_step <= '0;
    end else begin
      read_valid <= granted;
      read_index <= grant_index;
      read_step <= grant_step;
    end
  end

  // the first reread uses policy entry 0
  assign policy_index = read_step - 4'd1;

  always_comb begin
    policy_entry = '0;
    for (int n = 0; n < 16; n++) begin
      policy_entry = policy_entry | ((policy_index == 4'(n)) ? policy[10 * n +: 10] : 10'd0);
    end
  end
  assign issue_valid = read_valid;
  assign issue_index = read_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chn_issue_valid <= 1'b0;
      chn_issue_die <= '0;
      chn_issue_seq <= '0;
      chn_issue_tag <= '0;
      chn_issue_offset <= '0;
      chn_issue_vref <= '0;
      chn_issue_mode <= '0;
      event_issue <= 1'b0;
    end else begin
      chn_issue_valid <= read_valid;
      event_issue <= read_valid;
      if (read_valid) begin
        chn_issue_seq <= descriptor[45:30];
        chn_issue_die <= descriptor[29:24];
        chn_issue_tag <= descriptor[23:8];
        chn_issue_offset <= descriptor[7:0];
        chn_issue_vref <= policy_entry[7:0];
        chn_issue_mode <= policy_entry[9:8];
      end
    end
  end

endmodule
