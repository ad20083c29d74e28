// In-order release of the ring head onto the AXI4-Stream port, with CRC recheck and credits.
module rrm_releaser (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // east port
  output logic         rel_tvalid,
  input  logic         rel_tready,
  output logic [511:0] rel_tdata,
  output logic         rel_tlast,
  output logic [46:0]  rel_tuser,
  output logic         cred_valid,
  output logic [15:0]  cred_seq,

  // reorder ring
  output logic [5:0]   peek_index,
  input  logic [5:0]   peek_index_q,
  input  logic [2:0]   peek_state,
  input  logic [3:0]   peek_step,
  input  logic         peek_uncorrectable,
  input  logic         peek_timeout,
  input  logic         peek_arrived,
  output logic         release_valid,

  // intake write progress
  input  logic [5:0]   progress_slot,
  input  logic [4:0]   progress_beats,
  input  logic         progress_done,

  // holding buffer read
  output logic         rd_valid,
  input  logic         rd_ready,
  output logic [5:0]   rd_slot,
  output logic [3:0]   rd_beat,
  input  logic         rd_data_valid,
  input  logic [511:0] rd_data,

  // slot table read
  output logic         slot_rd_valid,
  input  logic         slot_rd_ready,
  output logic [5:0]   slot_rd_slot,
  input  logic         slot_rd_data_valid,
  input  logic [55:0]  slot_rd_data,

  // event pulses
  output logic         event_release,
  output logic         event_uncorrectable,
  output logic         event_timeout,
  output logic         event_crc_error
);

  localparam logic [2:0] ARRIVING = 3'd1;
  localparam logic [2:0] HELD     = 3'd2;
  localparam logic [2:0] DEAD     = 3'd5;

  // Output FIFO depth covers the read loop (9 cycles) plus the tlast wait for the CRC check.
  localparam int FIFO_DEPTH = 12;
  localparam int READ_LATENCY = 6;
  localparam int SLOT_LATENCY = 3;
  localparam int INFO_DEPTH = 4;

  // CODEWORD INFO TABLE
  logic [INFO_DEPTH-1:0]        info_valid;
  logic [INFO_DEPTH-1:0][15:0]  info_seq;
  logic [INFO_DEPTH-1:0][3:0]   info_step;
  logic [INFO_DEPTH-1:0]        info_uncorrectable;
  logic [INFO_DEPTH-1:0]        info_timeout;
  logic [INFO_DEPTH-1:0]        info_dead;
  logic [INFO_DEPTH-1:0][15:0]  info_tag;
  logic [INFO_DEPTH-1:0][7:0]   info_offset;
  logic [INFO_DEPTH-1:0][31:0]  info_expected;
  logic [INFO_DEPTH-1:0]        info_expected_valid;
  logic [INFO_DEPTH-1:0][31:0]  info_computed;
  logic [INFO_DEPTH-1:0]        info_computed_valid;
  logic [INFO_DEPTH-1:0][3:0]   info_last_entry;
  logic [INFO_DEPTH-1:0]        info_last_written;
  logic [1:0]                   info_alloc;
  logic [1:0]                   info_retire;
  logic [2:0]                   info_count;

  // PREPARE NEXT CODEWORD
  logic [15:0] prep_seq;
  logic        peek_ready;
  logic        prep_go;
  logic        next_valid;
  logic        next_tag_wait;
  logic        next_dead;
  logic [5:0]  next_slot;
  logic [1:0]  next_info;

  assign peek_index = prep_seq[5:0];
  assign peek_ready = (peek_index_q == prep_seq[5:0]) && ((peek_state == ARRIVING) || (peek_state == HELD) || (peek_state == DEAD));
  assign prep_go = !next_valid && peek_ready && (info_count != 3'(INFO_DEPTH));

  // CURRENT CODEWORD, READ ISSUE
  logic       cur_valid;
  logic       cur_dead;
  logic [5:0] cur_slot;
  logic [1:0] cur_info;
  logic [3:0] cur_beat;
  logic       available;
  logic       credit_ok;
  logic       issue_open;
  logic       crc_open;
  logic       launch;
  logic       cur_end;
  logic       take_next;
  logic [4:0] reserved;

  // two-entry issue buffer, so rd_ready moves only its read side
  logic [1:0]      iss_count;
  logic            iss_read;
  logic            iss_write;
  logic [1:0]      iss_zero_buf;
  logic [1:0][5:0] iss_slot_buf;
  logic [1:0][3:0] iss_beat_buf;
  logic [1:0][1:0] iss_info_buf;
  logic [1:0]      iss_last_buf;
  logic            iss_valid;
  logic            iss_zero;
  logic [5:0]      iss_slot;
  logic [3:0]      iss_beat;
  logic [1:0]      iss_info;
  logic            iss_last;
  logic            iss_accept;

  logic       crc_req_valid;
  logic [5:0] crc_req_slot;
  logic [1:0] crc_req_info;

  // A beat of a codeword still arriving is read only after its write was presented.
  assign available = cur_dead || (progress_slot != cur_slot) || ({1'b0, cur_beat} < progress_beats);
  assign credit_ok = reserved < 5'(FIFO_DEPTH);
  assign issue_open = iss_count != 2'd2;
  assign crc_open = cur_dead || (cur_beat != 4'd15) || !crc_req_valid;
  assign launch = cur_valid && available && credit_ok && issue_open && crc_open;
  assign cur_end = launch && (cur_beat == 4'd15);
  assign take_next = next_valid && !next_tag_wait && (!cur_valid || cur_end);

  assign iss_valid = iss_count != 2'd0;
  assign iss_zero = iss_zero_buf[iss_read];
  assign iss_slot = iss_slot_buf[iss_read];
  assign iss_beat = iss_beat_buf[iss_read];
  assign iss_info = iss_info_buf[iss_read];
  assign iss_last = iss_last_buf[iss_read];
  assign rd_valid = iss_valid && !iss_zero;
  assign rd_slot = iss_slot;
  assign rd_beat = iss_beat;
  assign iss_accept = iss_valid && (iss_zero || rd_ready);

  // SLOT TABLE READS
  logic crc_go;
  logic tag_go;
  logic slot_accept;

  assign crc_go = crc_req_valid && ((progress_slot != crc_req_slot) || progress_done);
  assign tag_go = next_valid && next_tag_wait;
  assign slot_rd_valid = crc_go || tag_go;
  assign slot_rd_slot = crc_go ? crc_req_slot : next_slot;
  assign slot_accept = slot_rd_valid && slot_rd_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prep_seq <= '0;
      next_valid <= 1'b0;
      next_tag_wait <= 1'b0;
      next_dead <= 1'b0;
      next_slot <= '0;
      next_info <= '0;
      cur_valid <= 1'b0;
      cur_dead <= 1'b0;
      cur_slot <= '0;
      cur_info <= '0;
      cur_beat <= '0;
      iss_count <= '0;
      iss_read <= 1'b0;
      iss_write <= 1'b0;
      iss_zero_buf <= '0;
      iss_slot_buf <= '0;
      iss_beat_buf <= '0;
      iss_info_buf <= '0;
      iss_last_buf <= '0;
      crc_req_valid <= 1'b0;
      crc_req_slot <= '0;
      crc_req_info <= '0;
    end else begin
      if (prep_go) begin
        prep_seq <= prep_seq + 16'd1;
        next_valid <= 1'b1;
        next_tag_wait <= peek_arrived;
        next_dead <= peek_state == DEAD;
        next_slot <= prep_seq[5:0];
        next_info <= info_alloc;
      end else if (take_next) begin
        next_valid <= 1'b0;
      end
      if (slot_accept && !crc_go) begin
        next_tag_wait <= 1'b0;
      end

      if (take_next) begin
        cur_valid <= 1'b1;
        cur_dead <= next_dead;
        cur_slot <= next_slot;
        cur_info <= next_info;
        cur_beat <= '0;
      end else if (cur_end) begin
        cur_valid <= 1'b0;
      end else if (launch) begin
        cur_beat <= cur_beat + 4'd1;
      end

      if (launch) begin
        iss_zero_buf[iss_write] <= cur_dead;
        iss_slot_buf[iss_write] <= cur_slot;
        iss_beat_buf[iss_write] <= cur_beat;
        iss_info_buf[iss_write] <= cur_info;
        iss_last_buf[iss_write] <= cur_beat == 4'd15;
        iss_write <= !iss_write;
      end
      if (iss_accept) begin
        iss_read <= !iss_read;
      end
      if (launch && !iss_accept) begin
        iss_count <= iss_count + 2'd1;
      end else if (!launch && iss_accept) begin
        iss_count <= iss_count - 2'd1;
      end

      if (cur_end && !cur_dead) begin
        crc_req_valid <= 1'b1;
        crc_req_slot <= cur_slot;
        crc_req_info <= cur_info;
      end else if (slot_accept && crc_go) begin
        crc_req_valid <= 1'b0;
      end
    end
  end

  // slot table returns, in request order
  logic [SLOT_LATENCY-1:0]      back_valid;
  logic [SLOT_LATENCY-1:0]      back_crc;
  logic [SLOT_LATENCY-1:0][1:0] back_info;
  logic                         back_tag_write;
  logic                         back_crc_write;
  logic [1:0]                   back_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      back_valid <= '0;
      back_crc <= '0;
      back_info <= '0;
    end else begin
      back_valid <= {back_valid[SLOT_LATENCY-2:0], slot_accept};
      back_crc <= {back_crc[SLOT_LATENCY-2:0], crc_go};
      back_info <= {back_info[SLOT_LATENCY-2:0], crc_go ? crc_req_info : next_info};
    end
  end

  assign back_index = back_info[SLOT_LATENCY-1];
  assign back_tag_write = back_valid[SLOT_LATENCY-1] && slot_rd_data_valid && !back_crc[SLOT_LATENCY-1];
  assign back_crc_write = back_valid[SLOT_LATENCY-1] && slot_rd_data_valid && back_crc[SLOT_LATENCY-1];

  // READ DATA ALIGNMENT
  // Zero beats of dead codewords travel beside the holding-buffer reads to keep order.
  logic [READ_LATENCY-1:0]      meta_valid;
  logic [READ_LATENCY-1:0]      meta_zero;
  logic [READ_LATENCY-1:0]      meta_first;
  logic [READ_LATENCY-1:0]      meta_last;
  logic [READ_LATENCY-1:0][1:0] meta_info;
  logic                         beat_in;
  logic                         beat_zero;
  logic                         beat_last;
  logic [1:0]                   beat_info;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      meta_valid <= '0;
      meta_zero <= '0;
      meta_first <= '0;
      meta_last <= '0;
      meta_info <= '0;
    end else begin
      meta_valid <= {meta_valid[READ_LATENCY-2:0], iss_accept};
      meta_zero <= {meta_zero[READ_LATENCY-2:0], iss_zero};
      meta_first <= {meta_first[READ_LATENCY-2:0], iss_beat == 4'd0};
      meta_last <= {meta_last[READ_LATENCY-2:0], iss_last};
      meta_info <= {meta_info[READ_LATENCY-2:0], iss_info};
    end
  end

  assign beat_in = meta_valid[READ_LATENCY-1];
  assign beat_zero = meta_zero[READ_LATENCY-1];
  assign beat_last = meta_last[READ_LATENCY-1];
  assign beat_info = meta_info[READ_LATENCY-1];

  // CRC RECHECK
  logic        check_valid;
  logic [31:0] check_crc;
  logic [1:0]  check_info1;
  logic [1:0]  check_info2;

  rrm_crc32 u_crc (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .beat_valid (beat_in && !beat_zero && rd_data_valid),
    .beat_first (meta_first[READ_LATENCY-1]),
    .beat_last  (beat_last),
    .beat_data  (rd_data),
    .crc_valid  (check_valid),
    .crc        (check_crc)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_info1 <= '0;
      check_info2 <= '0;
    end else begin
      check_info1 <= beat_info;
      check_info2 <= check_info1;
    end
  end

  // OUTPUT FIFO
  wire  [FIFO_DEPTH-1:0][511:0] fifo_data;
  wire  [FIFO_DEPTH-1:0][45:0]  fifo_user;
  wire  [FIFO_DEPTH-1:0]        fifo_last;
  logic [FIFO_DEPTH-1:0]        fifo_ready;
  logic [FIFO_DEPTH-1:0]        fifo_error;
  logic [3:0]                   wptr;
  logic [3:0]                   rptr;
  logic [4:0]                   fifo_count;
  logic [511:0]                 write_data;
  logic [45:0]                  write_user;

  assign write_data = beat_zero ? 512'd0 : rd_data;
  assign write_user = {info_timeout[beat_info], info_uncorrectable[beat_info], info_step[beat_info], info_offset[beat_info], info_tag[beat_info], info_seq[beat_info]};

  for (genvar n = 0; n < FIFO_DEPTH; n++) begin : g_fifo
    logic         entry_clk;
    logic [511:0] entry_data;
    logic [45:0]  entry_user;
    logic         entry_last;

    rrm_clock_gate u_gate (
      .clk         (clk),
      .enable      (beat_in && (wptr == 4'(n))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= write_data;
      entry_user <= write_user;
      entry_last <= beat_last;
    end

    assign fifo_data[n] = entry_data;
    assign fifo_user[n] = entry_user;
    assign fifo_last[n] = entry_last;
  end

  // CRC RESOLVE
  // The oldest codeword retires once its tlast beat is queued and, unless dead, both CRCs are known.
  logic        retire_computed_now;
  logic [31:0] retire_computed;
  logic        retire_dead;
  logic        retire_check;
  logic        retire;
  logic        retire_mismatch;
  logic [3:0]  retire_entry;

  assign retire_computed_now = check_valid && (check_info2 == info_retire);
  assign retire_computed = retire_computed_now ? check_crc : info_computed[info_retire];
  assign retire_dead = info_valid[info_retire] && info_dead[info_retire] && info_last_written[info_retire];
  assign retire_check = info_valid[info_retire] && !info_dead[info_retire] && info_last_written[info_retire] && info_expected_valid[info_retire] && (retire_computed_now || info_computed_valid[info_retire]);
  assign retire = retire_dead || retire_check;
  assign retire_mismatch = retire_computed != info_expected[info_retire];
  assign retire_entry = info_last_entry[info_retire];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      info_valid <= '0;
      info_expected_valid <= '0;
      info_computed_valid <= '0;
      info_last_written <= '0;
      info_alloc <= '0;
      info_retire <= '0;
      info_count <= '0;
    end else begin
      for (int i = 0; i < INFO_DEPTH; i++) begin
        if (prep_go && (info_alloc == 2'(i))) begin
          info_valid[i] <= 1'b1;
          info_expected_valid[i] <= 1'b0;
          info_computed_valid[i] <= 1'b0;
          info_last_written[i] <= 1'b0;
        end else begin
          if (retire && (info_retire == 2'(i))) begin
            info_valid[i] <= 1'b0;
          end
          if (back_crc_write && (back_index == 2'(i))) begin
            info_expected_valid[i] <= 1'b1;
          end
          if (check_valid && (check_info2 == 2'(i))) begin
            info_computed_valid[i] <= 1'b1;
          end
          if (beat_in && beat_last && (beat_info == 2'(i))) begin
            info_last_written[i] <= 1'b1;
          end
        end
      end
      if (prep_go) begin
        info_alloc <= info_alloc + 2'd1;
      end
      if (retire) begin
        info_retire <= info_retire + 2'd1;
      end
      if (prep_go && !retire) begin
        info_count <= info_count + 3'd1;
      end else if (!prep_go && retire) begin
        info_count <= info_count - 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < INFO_DEPTH; i++) begin
      if (prep_go && (info_alloc == 2'(i))) begin
        info_seq[i] <= prep_seq;
        info_step[i] <= peek_step;
        info_uncorrectable[i] <= peek_uncorrectable;
        info_timeout[i] <= peek_timeout;
        info_dead[i] <= peek_state == DEAD;
        info_tag[i] <= '0;
        info_offset[i] <= '0;
      end else if (back_tag_write && (back_index == 2'(i))) begin
        info_tag[i] <= slot_rd_data[23:8];
        info_offset[i] <= slot_rd_data[7:0];
      end
      if (back_crc_write && (back_index == 2'(i))) begin
        info_expected[i] <= slot_rd_data[55:24];
      end
      if (check_valid && (check_info2 == 2'(i))) begin
        info_computed[i] <= check_crc;
      end
      if (beat_in && beat_last && (beat_info == 2'(i))) begin
        info_last_entry[i] <= wptr;
      end
    end
  end

  // OUTPUT REGISTER
  logic         head_ready;
  logic         load_out;
  logic         out_last;
  logic [45:0]  out_user;
  logic         out_crc_error;

  assign head_ready = (fifo_count != 5'd0) && fifo_ready[rptr];
  assign load_out = head_ready && (!rel_tvalid || rel_tready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_ready <= '0;
      fifo_error <= '0;
      wptr <= '0;
      rptr <= '0;
      fifo_count <= '0;
      reserved <= '0;
      rel_tvalid <= 1'b0;
    end else begin
      for (int n = 0; n < FIFO_DEPTH; n++) begin
        if (beat_in && (wptr == 4'(n))) begin
          fifo_ready[n] <= !beat_last || beat_zero;
          fifo_error[n] <= 1'b0;
        end else if (retire_check && (retire_entry == 4'(n))) begin
          fifo_ready[n] <= 1'b1;
          fifo_error[n] <= retire_mismatch;
        end
      end
      if (beat_in) begin
        wptr <= (wptr == 4'(FIFO_DEPTH - 1)) ? 4'd0 : wptr + 4'd1;
      end
      if (load_out) begin
        rptr <= (rptr == 4'(FIFO_DEPTH - 1)) ? 4'd0 : rptr + 4'd1;
      end
      if (load_out) begin
        fifo_count <= fifo_count + {4'd0, beat_in} - 5'd1;
        reserved <= reserved + {4'd0, launch} - 5'd1;
      end else begin
        fifo_count <= fifo_count + {4'd0, beat_in};
        reserved <= reserved + {4'd0, launch};
      end
      if (load_out) begin
        rel_tvalid <= 1'b1;
      end else if (rel_tready) begin
        rel_tvalid <= 1'b0;
      end
    end
  end

  // rel_tready drives plain enables only, never a clock-gate latch, so every flop samples it at the same edge.
  always_ff @(posedge clk) begin
    if (load_out) begin
      rel_tdata <= fifo_data[rptr];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_last <= 1'b0;
      out_user <= '0;
      out_crc_error <= 1'b0;
    end else if (load_out) begin
      out_last <= fifo_last[rptr];
      out_user <= fifo_user[rptr];
      out_crc_error <= fifo_last[rptr] && fifo_error[rptr];
    end
  end

  assign rel_tlast = out_last;
  assign rel_tuser = {out_crc_error, out_user};

  // CREDIT AND RELEASE
  logic accept_last;
  logic done_uncorrectable;
  logic done_timeout;
  logic done_crc_error;

  assign accept_last = rel_tvalid && rel_tready && out_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cred_valid <= 1'b0;
      cred_seq <= '0;
      done_uncorrectable <= 1'b0;
      done_timeout <= 1'b0;
      done_crc_error <= 1'b0;
    end else begin
      cred_valid <= accept_last;
      if (accept_last) begin
        cred_seq <= out_user[15:0];
        done_uncorrectable <= out_user[44];
        done_timeout <= out_user[45];
        done_crc_error <= out_crc_error;
      end
    end
  end

  assign release_valid = cred_valid;
  assign event_release = cred_valid;
  assign event_uncorrectable = cred_valid && done_uncorrectable;
  assign event_timeout = cred_valid && done_timeout;
  assign event_crc_error = cred_valid && done_crc_error;

endmodule
