// Reorder ring of 64 entries indexed by seq[5:0], with the head pointer and the hole timer.
module rrm_reorder_ring (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0]  step_limit,
  input  logic [23:0] hole_timeout,

  // intake: lookup, commit one cycle later, completion
  input  logic        lookup_valid,
  input  logic [15:0] lookup_seq,
  input  logic        commit_pass,
  input  logic [5:0]  commit_die,
  output logic        commit_accept,
  input  logic        complete_valid,
  input  logic [5:0]  complete_index,

  // retry scheduler
  output logic [63:0] waiting,
  input  logic        mark_valid,
  input  logic [5:0]  mark_index,
  input  logic [5:0]  query_index,
  output logic [5:0]  query_die,
  output logic [3:0]  query_step,
  input  logic        issue_valid,
  input  logic [5:0]  issue_index,
  output logic        purge_valid,
  output logic [5:0]  purge_index,

  // releaser
  input  logic [5:0]  peek_index,
  output logic [5:0]  peek_index_q,
  output logic [2:0]  peek_state,
  output logic [3:0]  peek_step,
  output logic        peek_uncorrectable,
  output logic        peek_timeout,
  output logic        peek_arrived,
  input  logic        release_valid,
  output logic [15:0] head_seq
);

  localparam logic [2:0] EMPTY      = 3'd0;
  localparam logic [2:0] ARRIVING   = 3'd1;
  localparam logic [2:0] HELD       = 3'd2;
  localparam logic [2:0] RETRY_WAIT = 3'd3;
  localparam logic [2:0] RETRY_OUT  = 3'd4;
  localparam logic [2:0] DEAD       = 3'd5;

  logic [63:0][2:0] state;
  logic [63:0][3:0] step;
  logic [63:0][5:0] die;
  logic [63:0]      uncorrectable;
  logic [63:0]      timed_out;
  logic [63:0]      arrived;
  logic [63:0]      queued;
  logic [15:0]      head;
  logic [5:0]       head_index;

  assign head_index = head[5:0];
  assign head_seq = head;

  // LOOKUP
  logic [15:0] distance;
  logic [5:0]  lookup_index;
  logic [2:0]  lookup_state;
  logic        lookup_open;
  logic        fire_q;
  logic        fire_next;

  assign distance = lookup_seq - head;
  assign lookup_index = lookup_seq[5:0];
  assign lookup_state = state[lookup_index];
  assign lookup_open = (distance < 16'd64) && ((lookup_state == EMPTY) || (lookup_state == RETRY_OUT));

  // A timeout for the head in the lookup or the commit cycle wins over the arrival.
  logic       accept_q;
  logic [5:0] commit_index;
  logic [3:0] commit_step;
  logic       first_read_q;
  logic       head_match_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accept_q <= 1'b0;
      commit_index <= '0;
      commit_step <= '0;
      first_read_q <= 1'b0;
      head_match_q <= 1'b0;
    end else begin
      accept_q <= lookup_valid && lookup_open && !((fire_q || fire_next) && (lookup_index == head_index));
      commit_index <= lookup_index;
      commit_step <= step[lookup_index];
      first_read_q <= lookup_state == EMPTY;
      head_match_q <= lookup_index == head_index;
    end
  end

  logic commit_dead;

  assign commit_accept = accept_q;
  assign commit_dead = !commit_pass && (commit_step >= step_limit);

  // HOLE TIMER
  logic [63:0] occupied;
  logic [63:0] head_onehot;
  logic [2:0]  head_state;
  logic        younger_busy;
  logic        hole;
  logic [23:0] hole_count;
  logic [23:0] hole_last;
  logic        hole_reached;

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      occupied[i] = state[i] != EMPTY;
      head_onehot[i] = head_index == 6'(i);
    end
  end

  assign head_state = state[head_index];
  assign younger_busy = |(occupied & ~head_onehot);
  assign hole = (head_state == RETRY_WAIT) || (head_state == RETRY_OUT) || ((head_state == EMPTY) && younger_busy);
  assign hole_reached = hole_count >= hole_last;

  // The firing is registered from the cycle before, so the head goes dead at the end of the limit-th cycle.
  // Limits of 0 and 1 therefore act on the second cycle of the condition.
  assign fire_next = hole && !fire_q && !release_valid && hole_reached && !(commit_accept && head_match_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hole_count <= '0;
      hole_last <= '0;
      fire_q <= 1'b0;
    end else begin
      hole_last <= (hole_timeout < 24'd2) ? 24'd0 : hole_timeout - 24'd2;
      if (hole && !fire_q && !release_valid) begin
        hole_count <= hole_count + 24'd1;
      end else begin
        hole_count <= '0;
      end
      fire_q <= fire_next;
    end
  end

  assign purge_valid = fire_q;
  assign purge_index = head_index;

  // ENTRY UPDATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= '0;
      step <= '0;
      uncorrectable <= '0;
      timed_out <= '0;
      arrived <= '0;
      queued <= '0;
      head <= '0;
    end else begin
      for (int i = 0; i < 64; i++) begin
        if (release_valid && (head_index == 6'(i))) begin
          state[i] <= EMPTY;
          step[i] <= '0;
          uncorrectable[i] <= 1'b0;
          timed_out[i] <= 1'b0;
          arrived[i] <= 1'b0;
          queued[i] <= 1'b0;
        end else if (fire_q && (head_index == 6'(i)) && ((state[i] == EMPTY) || (state[i] == RETRY_WAIT) || (state[i] == RETRY_OUT))) begin
          state[i] <= DEAD;
          timed_out[i] <= 1'b1;
          queued[i] <= 1'b0;
        end else if (commit_accept && (commit_index == 6'(i))) begin
          arrived[i] <= 1'b1;
          queued[i] <= 1'b0;
          if (commit_pass) begin
            state[i] <= ARRIVING;
          end else if (commit_dead) begin
            state[i] <= DEAD;
            uncorrectable[i] <= 1'b1;
          end else begin
            state[i] <= RETRY_WAIT;
            step[i] <= commit_step + 4'd1;
          end
        end else if (complete_valid && (complete_index == 6'(i)) && (state[i] == ARRIVING)) begin
          state[i] <= HELD;
        end else if (issue_valid && (issue_index == 6'(i)) && (state[i] == RETRY_WAIT)) begin
          state[i] <= RETRY_OUT;
          queued[i] <= 1'b0;
        end else if (mark_valid && (mark_index == 6'(i)) && (state[i] == RETRY_WAIT)) begin
          queued[i] <= 1'b1;
        end
      end
      if (release_valid) begin
        head <= head + 16'd1;
      end
    end
  end

  // die of the first read, kept across rereads
  always_ff @(posedge clk) begin
    for (int i = 0; i < 64; i++) begin
      if (commit_accept && first_read_q && (commit_index == 6'(i))) begin
        die[i] <= commit_die;
      end
    end
  end

  // SCHEDULER VIEW
  always_comb begin
    for (int i = 0; i < 64; i++) begin
      waiting[i] = (state[i] == RETRY_WAIT) && !queued[i];
    end
  end

  assign query_die = die[query_index];
  assign query_step = step[query_index];

  // RELEASER VIEW
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      peek_index_q <= '0;
      peek_state <= EMPTY;
      peek_step <= '0;
      peek_uncorrectable <= 1'b0;
      peek_timeout <= 1'b0;
      peek_arrived <= 1'b0;
    end else begin
      peek_index_q <= peek_index;
      peek_state <= state[peek_index];
      peek_step <= step[peek_index];
      peek_uncorrectable <= uncorrectable[peek_index];
      peek_timeout <= timed_out[peek_index];
      peek_arrived <= arrived[peek_index];
    end
  end

endmodule
