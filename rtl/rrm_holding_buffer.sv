// Four-bank holding buffer for passed codewords, one beat written and one read per cycle.
module rrm_holding_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         wr_valid,
  input  logic [5:0]   wr_slot,
  input  logic [3:0]   wr_beat,
  input  logic [511:0] wr_data,
  input  logic         rd_valid,
  output logic         rd_ready,
  input  logic [5:0]   rd_slot,
  input  logic [3:0]   rd_beat,
  output logic         rd_data_valid,
  output logic [511:0] rd_data
);

  // read presented in cycle t returns data in cycle t + READ_LATENCY
  // write presented in cycle t is written into the SRAM at edge t + 1
  localparam int READ_LATENCY = 6;
  localparam int BANKS        = 4;

  logic [BANKS-1:0] wr_select;
  logic [BANKS-1:0] rd_select;
  logic             rd_accept;

  // One-hot bank of the read in each cycle after acceptance. Stage 0 addresses
  // the SRAM, stage 1 loads the bank read register, stage 2 the channel mux
  // register, stage 3 the channel B stage register, stage 4 the east register.
  logic [READ_LATENCY-1:0][BANKS-1:0] read_pipe;

  logic [BANKS-1:0][511:0] bank_rd_data;

  // channel and east registers
  logic [511:0] channel_a_data;
  logic [511:0] channel_b_data;
  logic [511:0] stage_a_data;
  logic [511:0] stage_b_data;
  logic         channel_a_clk;
  logic         channel_b_clk;
  logic         stage_a_clk;
  logic         stage_b_clk;
  logic         east_clk;

  // BANK SELECT AND ARBITRATION
  // A read meeting a write on its bank slips, so each SRAM sees at most one access per edge.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      wr_select[b] = wr_valid & (wr_beat[1:0] == 2'(b));
      rd_select[b] = rd_accept & (rd_beat[1:0] == 2'(b));
    end
  end

  assign rd_ready  = ~(wr_valid & (wr_beat[1:0] == rd_beat[1:0]));
  assign rd_accept = rd_valid & rd_ready;

  // BANKS
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic         wr_clk;
    logic         rd_clk;
    logic         data_clk;
    logic         wr_valid_q;           // write to the SRAM at the next edge
    logic [7:0]   wr_line;
    logic [511:0] wr_word;
    logic [7:0]   rd_line;
    logic [511:0] sram_rdata;
    logic [511:0] rd_word;
    logic         sram_ce;
    logic [7:0]   sram_addr;

    // write register
    rrm_clock_gate u_wr_gate (
      .clk         (clk),
      .enable      (wr_select[b]),
      .test_enable (scan_en),
      .gated_clk   (wr_clk)
    );

    always_ff @(posedge wr_clk) begin
      wr_line <= {wr_slot, wr_beat[3:2]};
      wr_word <= wr_data;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        wr_valid_q <= 1'b0;
      end else begin
        wr_valid_q <= wr_select[b];
      end
    end

    // read address register
    rrm_clock_gate u_rd_gate (
      .clk         (clk),
      .enable      (rd_select[b]),
      .test_enable (scan_en),
      .gated_clk   (rd_clk)
    );

    always_ff @(posedge rd_clk) begin
      rd_line <= {rd_slot, rd_beat[3:2]};
    end

    // SRAM pair
    assign sram_ce   = wr_valid_q | read_pipe[0][b];
    assign sram_addr = wr_valid_q ? wr_line : rd_line;

    rrm_sram_256x256 u_sram_low (
      .clk   (clk),
      .ce    (sram_ce),
      .we    (wr_valid_q),
      .addr  (sram_addr),
      .wdata (wr_word[255:0]),
      .rdata (sram_rdata[255:0])
    );

    rrm_sram_256x256 u_sram_high (
      .clk   (clk),
      .ce    (sram_ce),
      .we    (wr_valid_q),
      .addr  (sram_addr),
      .wdata (wr_word[511:256]),
      .rdata (sram_rdata[511:256])
    );

    // bank read register
    rrm_clock_gate u_data_gate (
      .clk         (clk),
      .enable      (read_pipe[1][b]),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
      rd_word <= sram_rdata;
    end

    assign bank_rd_data[b] = rd_word;
  end

  // CHANNEL MUX REGISTERS
  // Banks 0 and 1 share channel A, banks 2 and 3 channel B. Both channels then
  // pass one register in channel B, so every bank has the same read depth.
  rrm_clock_gate u_channel_a_gate (
    .clk         (clk),
    .enable      (read_pipe[2][0] | read_pipe[2][1]),
    .test_enable (scan_en),
    .gated_clk   (channel_a_clk)
  );

  rrm_clock_gate u_channel_b_gate (
    .clk         (clk),
    .enable      (read_pipe[2][2] | read_pipe[2][3]),
    .test_enable (scan_en),
    .gated_clk   (channel_b_clk)
  );

  always_ff @(posedge channel_a_clk) begin
    channel_a_data <= read_pipe[2][1] ? bank_rd_data[1] : bank_rd_data[0];
  end

  always_ff @(posedge channel_b_clk) begin
    channel_b_data <= read_pipe[2][3] ? bank_rd_data[3] : bank_rd_data[2];
  end

  // CHANNEL B STAGE REGISTERS
  rrm_clock_gate u_stage_a_gate (
    .clk         (clk),
    .enable      (read_pipe[3][0] | read_pipe[3][1]),
    .test_enable (scan_en),
    .gated_clk   (stage_a_clk)
  );

  rrm_clock_gate u_stage_b_gate (
    .clk         (clk),
    .enable      (read_pipe[3][2] | read_pipe[3][3]),
    .test_enable (scan_en),
    .gated_clk   (stage_b_clk)
  );

  always_ff @(posedge stage_a_clk) begin
    stage_a_data <= channel_a_data;
  end

  always_ff @(posedge stage_b_clk) begin
    stage_b_data <= channel_b_data;
  end

  // EAST MUX REGISTER
  rrm_clock_gate u_east_gate (
    .clk         (clk),
    .enable      (|read_pipe[4]),
    .test_enable (scan_en),
    .gated_clk   (east_clk)
  );

  always_ff @(posedge east_clk) begin
    rd_data <= (read_pipe[4][2] | read_pipe[4][3]) ? stage_b_data : stage_a_data;
  end

  // VALID PIPELINE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pipe <= '0;
    end else begin
      read_pipe <= {read_pipe[READ_LATENCY-2:0], rd_select};
    end
  end

  assign rd_data_valid = |read_pipe[READ_LATENCY-1];

endmodule
