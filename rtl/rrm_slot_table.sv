// Per-slot CRC, tag and offset table in two 64x28 SRAMs.
module rrm_slot_table (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        wr_valid,
  input  logic [5:0]  wr_slot,
  input  logic [55:0] wr_data,
  input  logic        rel_rd_valid,
  output logic        rel_rd_ready,
  input  logic [5:0]  rel_rd_slot,
  output logic        rel_rd_data_valid,
  output logic [55:0] rel_rd_data,
  input  logic        enq_rd_valid,
  output logic        enq_rd_ready,
  input  logic [5:0]  enq_rd_slot,
  output logic        enq_rd_data_valid,
  output logic [55:0] enq_rd_data
);

  // read presented in cycle t returns data in cycle t + READ_LATENCY
  localparam int READ_LATENCY = 3;

  logic        rel_accept;
  logic        enq_accept;
  logic        access_valid;         // SRAM access at the next edge
  logic        access_write;
  logic [5:0]  access_slot;
  logic [55:0] access_data;
  logic [55:0] sram_rdata;
  logic [55:0] read_data;

  // Requester of the read in each cycle after acceptance, bit 0 release and bit 1 enqueue.
  logic [READ_LATENCY-1:0][1:0] read_pipe;

  // ARBITRATION
  assign rel_rd_ready = ~wr_valid;
  assign enq_rd_ready = ~wr_valid & ~rel_rd_valid;
  assign rel_accept   = rel_rd_valid & rel_rd_ready;
  assign enq_accept   = enq_rd_valid & enq_rd_ready;

  // REQUEST REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
      access_write <= 1'b0;
    end else begin
      access_valid <= wr_valid | rel_accept | enq_accept;
      access_write <= wr_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (wr_valid) begin
      access_slot <= wr_slot;
    end else if (rel_rd_valid) begin
      access_slot <= rel_rd_slot;
    end else if (enq_rd_valid) begin
      access_slot <= enq_rd_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (wr_valid) begin
      access_data <= wr_data;
    end
  end

  // SRAMS
  rrm_sram_64x28 u_sram_high (
    .clk   (clk),
    .ce    (access_valid),
    .we    (access_write),
    .addr  (access_slot),
    .wdata (access_data[55:28]),
    .rdata (sram_rdata[55:28])
  );

  rrm_sram_64x28 u_sram_low (
    .clk   (clk),
    .ce    (access_valid),
    .we    (access_write),
    .addr  (access_slot),
    .wdata (access_data[27:0]),
    .rdata (sram_rdata[27:0])
  );

  // READ DATA
  always_ff @(posedge clk) begin
    if (|read_pipe[1]) begin
      read_data <= sram_rdata;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pipe <= '0;
    end else begin
      read_pipe <= {read_pipe[READ_LATENCY-2:0], enq_accept, rel_accept};
    end
  end

  assign rel_rd_data_valid = read_pipe[READ_LATENCY-1][0];
  assign enq_rd_data_valid = read_pipe[READ_LATENCY-1][1];
  assign rel_rd_data       = read_data;
  assign enq_rd_data       = read_data;

endmodule
