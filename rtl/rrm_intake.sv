// Codeword intake: port registers, window lookup, CRC, holding-buffer and slot-table writes.
module rrm_intake (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_pin_n,     // rst_n at the block's pin, one edge ahead of rst_n
  input  logic         scan_en,

  // west port
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [511:0] in_data,
  input  logic         in_last,
  input  logic [15:0]  in_seq,
  input  logic [5:0]   in_die,
  input  logic         in_pass,
  input  logic [15:0]  in_tag,
  input  logic [7:0]   in_offset,

  // reorder ring
  output logic         lookup_valid,
  output logic [15:0]  lookup_seq,
  output logic         commit_pass,
  output logic [5:0]   commit_die,
  input  logic         commit_accept,
  output logic         complete_valid,
  output logic [5:0]   complete_index,

  // holding buffer write
  output logic         wr_valid,
  output logic [5:0]   wr_slot,
  output logic [3:0]   wr_beat,
  output logic [511:0] wr_data,

  // slot table write
  output logic         slot_wr_valid,
  output logic [5:0]   slot_wr_slot,
  output logic [55:0]  slot_wr_data,

  // write progress of the codeword being written
  output logic [5:0]   progress_slot,
  output logic [4:0]   progress_beats,
  output logic         progress_done,

  // error injection
  input  logic         inject_arm,
  input  logic [3:0]   inject_beat,
  input  logic [8:0]   inject_bit,
  output logic         inject_done,

  // event pulses
  output logic         event_arrival,
  output logic         event_fail,
  output logic         event_drop,
  output logic         event_protocol
);

  // I0 PORT REGISTERS
  logic         ready_q;
  logic         pin_valid;
  logic         pin_ready;
  logic         pin_last;
  logic [15:0]  pin_seq;
  logic [5:0]   pin_die;
  logic         pin_pass;
  logic [15:0]  pin_tag;
  logic [7:0]   pin_offset;
  logic [511:0] pin_data;

  // in_ready falls on the first edge that samples the pin low, one edge before
  // the core reset acts, so no beat is taken on an edge that resets the intake.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      pin_valid <= 1'b0;
      pin_ready <= 1'b0;
      pin_last <= 1'b0;
      pin_seq <= '0;
      pin_die <= '0;
      pin_pass <= 1'b0;
      pin_tag <= '0;
      pin_offset <= '0;
    end else begin
      ready_q <= rst_pin_n;
      pin_valid <= in_valid;
      pin_ready <= ready_q;
      pin_last <= in_last;
      pin_seq <= in_seq;
      pin_die <= in_die;
      pin_pass <= in_pass;
      pin_tag <= in_tag;
      pin_offset <= in_offset;
    end
  end

  always_ff @(posedge clk) begin
    pin_data <= in_data;
  end

  assign in_ready = ready_q;

  // BEAT COUNTER
  logic       beat_valid;
  logic [3:0] beat_count;
  logic       beat_first;
  logic       beat_last;

  assign beat_valid = pin_valid && pin_ready;
  assign beat_first = beat_count == 4'd0;
  assign beat_last = beat_count == 4'd15;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_count <= '0;
    end else if (beat_valid) begin
      beat_count <= beat_count + 4'd1;
    end
  end

  // CRC
  logic        crc_valid;
  logic [31:0] crc;

  rrm_crc32 u_crc (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .beat_valid (beat_valid),
    .beat_first (beat_first),
    .beat_last  (beat_last),
    .beat_data  (pin_data),
    .crc_valid  (crc_valid),
    .crc        (crc)
  );

  // I1 STAGE AND RING LOOKUP REQUEST
  logic         i1_valid;
  logic [3:0]   i1_beat;
  logic [5:0]   i1_slot;
  logic [5:0]   i1_die;
  logic         i1_pass;
  logic [15:0]  i1_tag;
  logic [7:0]   i1_offset;
  logic [511:0] i1_data;
  logic         lookup_valid_q;
  logic [15:0]  lookup_seq_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      i1_valid <= 1'b0;
      i1_beat <= '0;
      i1_slot <= '0;
      i1_die <= '0;
      i1_pass <= 1'b0;
      i1_tag <= '0;
      i1_offset <= '0;
      lookup_valid_q <= 1'b0;
      lookup_seq_q <= '0;
    end else begin
      i1_valid <= beat_valid;
      i1_beat <= beat_count;
      i1_slot <= pin_seq[5:0];
      i1_die <= pin_die;
      i1_pass <= pin_pass;
      i1_tag <= pin_tag;
      i1_offset <= pin_offset;
      lookup_valid_q <= beat_valid && beat_first;
      lookup_seq_q <= pin_seq;
    end
  end

  assign lookup_valid = lookup_valid_q;
  assign lookup_seq = lookup_seq_q;

  logic i1_clk;

  rrm_clock_gate u_i1_gate (
    .clk         (clk),
    .enable      (beat_valid),
    .test_enable (scan_en),
    .gated_clk   (i1_clk)
  );

  always_ff @(posedge i1_clk) begin
    i1_data <= pin_data;
  end

  // I2 STAGE
  logic         i2_valid;
  logic [3:0]   i2_beat;
  logic [5:0]   i2_slot;
  logic [5:0]   i2_die;
  logic         i2_pass;
  logic [15:0]  i2_tag;
  logic [7:0]   i2_offset;
  logic [511:0] i2_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      i2_valid <= 1'b0;
      i2_beat <= '0;
      i2_slot <= '0;
      i2_die <= '0;
      i2_pass <= 1'b0;
      i2_tag <= '0;
      i2_offset <= '0;
    end else begin
      i2_valid <= i1_valid;
      i2_beat <= i1_beat;
      i2_slot <= i1_slot;
      i2_die <= i1_die;
      i2_pass <= i1_pass;
      i2_tag <= i1_tag;
      i2_offset <= i1_offset;
    end
  end

  logic i2_clk;

  rrm_clock_gate u_i2_gate (
    .clk         (clk),
    .enable      (i1_valid),
    .test_enable (scan_en),
    .gated_clk   (i2_clk)
  );

  always_ff @(posedge i2_clk) begin
    i2_data <= i1_data;
  end

  // ACCEPT OR DROP
  logic first_commit;
  logic first_write;

  assign first_commit = i2_valid && (i2_beat == 4'd0);
  assign first_write = first_commit && commit_accept && i2_pass;
  assign commit_pass = i2_pass;
  assign commit_die = i2_die;

  // codeword in progress
  logic        cw_write;
  logic [5:0]  cw_slot;
  logic [15:0] cw_tag;
  logic [7:0]  cw_offset;
  logic        cw_inject;
  logic [3:0]  cw_inject_beat;
  logic [8:0]  cw_inject_bit;
  logic        crc_wait;
  logic        final_write;

  assign final_write = crc_valid && crc_wait;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cw_write <= 1'b0;
      cw_slot <= '0;
      cw_tag <= '0;
      cw_offset <= '0;
      cw_inject <= 1'b0;
      cw_inject_beat <= '0;
      cw_inject_bit <= '0;
      crc_wait <= 1'b0;
    end else begin
      if (first_commit) begin
        cw_write <= commit_accept && i2_pass;
        cw_slot <= i2_slot;
        cw_tag <= i2_tag;
        cw_offset <= i2_offset;
        cw_inject <= first_write && inject_arm;
        cw_inject_beat <= inject_beat;
        cw_inject_bit <= inject_bit;
      end
      if (first_write) begin
        crc_wait <= 1'b1;
      end else if (final_write) begin
        crc_wait <= 1'b0;
      end
    end
  end

  // ERROR INJECTION
  // The flip is applied after the CRC tap, so the stored CRC describes the clean data.
  logic         flip;
  logic [8:0]   flip_bit;
  logic [511:0] flip_mask;

  assign flip = i2_valid && (first_commit ? (first_write && inject_arm && (inject_beat == 4'd0)) : (cw_inject && (i2_beat == cw_inject_beat)));
  assign flip_bit = first_commit ? inject_bit : cw_inject_bit;

  always_comb begin
    for (int k = 0; k < 512; k++) begin
      flip_mask[k] = flip && (flip_bit == 9'(k));
    end
  end

  // HOLDING BUFFER WRITE
  assign wr_valid = i2_valid && (first_commit ? (commit_accept && i2_pass) : cw_write);
  assign wr_slot = first_commit ? i2_slot : cw_slot;
  assign wr_beat = i2_beat;
  assign wr_data = i2_data ^ flip_mask;

  // SLOT TABLE WRITE
  // Tag and offset on the first beat of every accepted arrival, the CRC once it is final.
  logic first_record;

  assign first_record = first_commit && commit_accept;
  assign slot_wr_valid = first_record || final_write;
  assign slot_wr_slot = final_write ? cw_slot : i2_slot;
  assign slot_wr_data = final_write ? {crc, cw_tag, cw_offset} : {32'd0, i2_tag, i2_offset};

  assign complete_valid = final_write;
  assign complete_index = cw_slot;

  // WRITE PROGRESS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      progress_slot <= '0;
      progress_beats <= '0;
      progress_done <= 1'b0;
    end else begin
      if (first_write) begin
        progress_slot <= i2_slot;
        progress_beats <= 5'd1;
      end else if (wr_valid) begin
        progress_beats <= progress_beats + 5'd1;
      end
      if (first_write) begin
        progress_done <= 1'b0;
      end else if (final_write) begin
        progress_done <= 1'b1;
      end
    end
  end

  // EVENTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject_done <= 1'b0;
      event_arrival <= 1'b0;
      event_fail <= 1'b0;
      event_drop <= 1'b0;
      event_protocol <= 1'b0;
    end else begin
      inject_done <= first_write && inject_arm;
      event_arrival <= first_commit && commit_accept;
      event_fail <= first_commit && commit_accept && !i2_pass;
      event_drop <= first_commit && !commit_accept;
      event_protocol <= beat_valid && (pin_last != beat_last);
    end
  end

endmodule
