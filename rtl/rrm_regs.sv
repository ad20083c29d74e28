// Core-domain register file and the core half of the ring handshake.
module rrm_regs (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_rst_n,
  input  logic         scan_en,
  input  logic         hs_req,
  input  logic         hs_write,
  input  logic [7:0]   hs_addr,
  // No register holds write data bits 31:24.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0]  hs_wdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic         hs_ack,
  output logic [1:0]   hs_status,
  output logic [31:0]  hs_rdata,
  output logic [3:0]   step_limit,
  output logic [23:0]  hole_timeout,
  output logic         inject_arm,
  output logic [3:0]   inject_beat,
  output logic [8:0]   inject_bit,
  input  logic         inject_done,
  output logic [159:0] policy,
  input  logic [15:0]  head_seq,
  input  logic [8:0]   events
);

  localparam logic [31:0] BLOCK_ID = 32'h52524D01;

  localparam logic [7:0] ADDR_ID           = 8'h00;
  localparam logic [7:0] ADDR_STEP_LIMIT   = 8'h01;
  localparam logic [7:0] ADDR_HOLE_TIMEOUT = 8'h02;
  localparam logic [7:0] ADDR_ERROR_INJECT = 8'h03;
  localparam logic [7:0] ADDR_HEAD         = 8'h04;
  localparam logic [3:0] PAGE_POLICY       = 4'h1;   // 0x10 to 0x1F
  localparam logic [3:0] PAGE_COUNTERS     = 4'h2;   // 0x20 to 0x28
  localparam int         COUNTERS          = 9;

  localparam logic [1:0] STATUS_DONE     = 2'd0;
  localparam logic [1:0] STATUS_IN_RESET = 2'd1;
  localparam logic [1:0] STATUS_REJECTED = 2'd2;

  // Reset value of POLICYn: vref 8 * (n + 1), mode 0 below 4, 1 for 4 and 5, 2 above.
  function automatic logic [159:0] policy_defaults();
    logic [159:0] table_value;
    for (int n = 0; n < 16; n++) begin
      table_value[10*n +: 8] = 8'(8 * (n + 1));
      if (n < 4) begin
        table_value[10*n+8 +: 2] = 2'd0;
      end else if (n < 6) begin
        table_value[10*n+8 +: 2] = 2'd1;
      end else begin
        table_value[10*n+8 +: 2] = 2'd2;
      end
    end
    return table_value;
  endfunction

  localparam logic [159:0] POLICY_RESET = policy_defaults();

  logic                     handshake_rst_n;
  logic                     request;
  logic                     execute;
  logic                     mapped;
  logic                     writable;
  logic [1:0]               status;
  logic [31:0]              read_value;
  logic                     write_enable;
  logic                     policy_write;
  logic                     policy_clk;
  logic [COUNTERS-1:0][31:0] counters;

  // HANDSHAKE, CORE HALF
  // This half runs on the ring reset, synchronized to clk, so a core reset never
  // drops an acknowledge or a response that the ring side is still sampling.
  rrm_sync u_reset_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (ring_rst_n),
    .q     (handshake_rst_n)
  );

  rrm_sync u_request_sync (
    .clk   (clk),
    .rst_n (handshake_rst_n),
    .d     (hs_req),
    .q     (request)
  );

  assign execute = request & ~hs_ack;

  always_ff @(posedge clk) begin
    if (!handshake_rst_n) begin
      hs_ack    <= 1'b0;
      hs_status <= STATUS_DONE;
      hs_rdata  <= '0;
    end else if (execute) begin
      hs_ack    <= 1'b1;
      hs_status <= status;
      hs_rdata  <= (status == STATUS_DONE && !hs_write) ? read_value : '0;
    end else if (!request) begin
      hs_ack    <= 1'b0;
    end
  end

  // DECODE
  always_comb begin
    mapped   = 1'b0;
    writable = 1'b0;
    if (hs_addr == ADDR_ID || hs_addr == ADDR_HEAD) begin
      mapped = 1'b1;
    end
    if (hs_addr == ADDR_STEP_LIMIT || hs_addr == ADDR_HOLE_TIMEOUT || hs_addr == ADDR_ERROR_INJECT) begin
      mapped   = 1'b1;
      writable = 1'b1;
    end
    if (hs_addr[7:4] == PAGE_POLICY) begin
      mapped   = 1'b1;
      writable = 1'b1;
    end
    if (hs_addr[7:4] == PAGE_COUNTERS && hs_addr[3:0] < 4'(COUNTERS)) begin
      mapped = 1'b1;
    end
  end

  always_comb begin
    if (!rst_n) begin
      status = STATUS_IN_RESET;
    end else if (!mapped || (hs_write && !writable)) begin
      status = STATUS_REJECTED;
    end else begin
      status = STATUS_DONE;
    end
  end

  assign write_enable = execute & hs_write & (status == STATUS_DONE);
  assign policy_write = write_enable & (hs_addr[7:4] == PAGE_POLICY);

  // READ MUX
  always_comb begin
    read_value = '0;
    case (hs_addr)
      ADDR_ID: begin
        read_value = BLOCK_ID;
      end
      ADDR_STEP_LIMIT: begin
        read_value[3:0] = step_limit;
      end
      ADDR_HOLE_TIMEOUT: begin
        read_value[23:0] = hole_timeout;
      end
      ADDR_ERROR_INJECT: begin
        read_value[13:0] = {inject_bit, inject_beat, inject_arm};
      end
      ADDR_HEAD: begin
        read_value[15:0] = head_seq;
      end
      default: begin
        if (hs_addr[7:4] == PAGE_POLICY) begin
          for (int n = 0; n < 16; n++) begin
            if (hs_addr[3:0] == 4'(n)) begin
              read_value[9:0] = policy[10*n +: 10];
            end
          end
        end
        if (hs_addr[7:4] == PAGE_COUNTERS && hs_addr[3:0] < 4'(COUNTERS)) begin
          read_value = counters[hs_addr[3:0]];
        end
      end
    endcase
  end

  // CONTROL REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_limit   <= 4'd8;
      hole_timeout <= 24'd200000;
    end else if (write_enable && hs_addr == ADDR_STEP_LIMIT) begin
      step_limit   <= hs_wdata[3:0];
    end else if (write_enable && hs_addr == ADDR_HOLE_TIMEOUT) begin
      hole_timeout <= hs_wdata[23:0];
    end
  end

  // A ring write in the cycle of inject_done wins, because it is the newer request.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject_arm  <= 1'b0;
      inject_beat <= '0;
      inject_bit  <= '0;
    end else if (write_enable && hs_addr == ADDR_ERROR_INJECT) begin
      inject_arm  <= hs_wdata[0];
      inject_beat <= hs_wdata[4:1];
      inject_bit  <= hs_wdata[13:5];
    end else if (inject_done) begin
      inject_arm  <= 1'b0;
    end
  end

  // POLICY TABLE
  rrm_clock_gate u_policy_gate (
    .clk         (clk),
    .enable      (policy_write | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (policy_clk)
  );

  // The write is qualified again behind the gate, so a gated edge that meets the
  // release of rst_n in simulation cannot load the table.
  always_ff @(posedge policy_clk) begin
    if (!rst_n) begin
      policy <= POLICY_RESET;
    end else if (policy_write) begin
      for (int n = 0; n < 16; n++) begin
        if (hs_addr[3:0] == 4'(n)) begin
          policy[10*n +: 10] <= hs_wdata[9:0];
        end
      end
    end
  end

  // EVENT COUNTERS
  always_ff @(posedge clk) begin
    for (int n = 0; n < COUNTERS; n++) begin
      if (!rst_n) begin
        counters[n] <= '0;
      end else if (events[n] && counters[n] != '1) begin
        counters[n] <= counters[n] + 32'd1;
      end
    end
  end

endmodule
