// CRC-32 (IEEE 802.3) over 512-bit beats, one beat per cycle.
module rrm_crc32 (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         beat_valid,
  input  logic         beat_first,
  input  logic         beat_last,
  input  logic [511:0] beat_data,
  output logic         crc_valid,
  output logic [31:0]  crc
);

  // beat_last in cycle t gives crc_valid in cycle t + CRC_LATENCY
  localparam int CRC_LATENCY = 2;

  localparam logic [31:0] POLY_REFLECTED = 32'hEDB88320;

  // XOR masks of the beat, 512 bits for each state bit o at [512*o +: 512]. Data
  // bit j is shifted in at step j, so its column is the polynomial advanced by
  // 511 - j zero steps. The state is absorbed like the first 32 data bits, so its
  // masks are the low 32 bits of each row. The table is flat because Icarus
  // takes no packed array parameter.
  function automatic logic [16383:0] beat_masks();
    logic [16383:0] rows;
    logic [31:0]    column;
    column = POLY_REFLECTED;
    for (int j = 511; j >= 0; j--) begin
      for (int o = 0; o < 32; o++) begin
        rows[512*o+j] = column[o];
      end
      if (column[0]) begin
        column = (column >> 1) ^ POLY_REFLECTED;
      end else begin
        column = column >> 1;
      end
    end
    return rows;
  endfunction

  localparam logic [16383:0] DATA_MASK = beat_masks();

  logic                   data_clk;
  logic                   state_clk;
  logic                   term_valid;
  logic                   term_first;
  logic [CRC_LATENCY-1:0] last_pipe;
  logic [31:0]            data_term;
  logic [31:0]            state;
  logic [31:0]            state_base;
  logic [31:0]            state_term;

  // DATA TERM STAGE
  rrm_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (beat_valid),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      term_valid <= 1'b0;
      term_first <= 1'b0;
    end else begin
      term_valid <= beat_valid;
      term_first <= beat_valid & beat_first;
    end
  end

  always_ff @(posedge data_clk) begin
    for (int o = 0; o < 32; o++) begin
      data_term[o] <= ^(beat_data & DATA_MASK[512*o +: 512]);
    end
  end

  // STATE STAGE
  assign state_base = term_first ? 32'hFFFFFFFF : state;

  always_comb begin
    for (int o = 0; o < 32; o++) begin
      state_term[o] = ^(state_base & DATA_MASK[512*o +: 32]);
    end
  end

  rrm_clock_gate u_state_gate (
    .clk         (clk),
    .enable      (term_valid),
    .test_enable (scan_en),
    .gated_clk   (state_clk)
  );

  always_ff @(posedge state_clk) begin
    state <= state_term ^ data_term;
  end

  // RESULT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_pipe <= '0;
    end else begin
      last_pipe <= {last_pipe[CRC_LATENCY-2:0], beat_valid & beat_last};
    end
  end

  assign crc_valid = last_pipe[CRC_LATENCY-1];
  assign crc       = ~state;

endmodule
