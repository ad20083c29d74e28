// Register ring node: forwards foreign symbols and executes frames addressed to this block.
module rrm_ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,
  output logic        hs_req,
  output logic        hs_write,
  output logic [7:0]  hs_addr,
  output logic [31:0] hs_wdata,
  input  logic        hs_ack,
  input  logic [1:0]  hs_status,
  input  logic [31:0] hs_rdata
);

  localparam logic [7:0] NODE_ID     = 8'h21;
  localparam logic [7:0] MASTER_ID   = 8'h00;
  localparam logic [2:0] LAST_SYMBOL = 3'd6;

  typedef enum logic [1:0] {
    IDLE,
    REQUEST,
    RELEASE,
    SEND
  } state_t;

  state_t      state;
  logic [2:0]  position;             // symbol index within the incoming frame
  logic        frame_kept;           // frame is not forwarded
  logic        frame_ours;           // frame is executed
  logic        symbol_zero;
  logic        for_node;
  logic        forward;
  logic        ack;
  logic [1:0]  response_status;
  logic [31:0] response_data;
  logic [2:0]  send_index;
  logic [7:0]  response_symbol;

  // FRAME PARSER
  assign symbol_zero = ring_in_valid & (position == 3'd0);
  assign for_node    = ring_in_data == NODE_ID;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      position <= 3'd0;
    end else if (!ring_in_valid || position == LAST_SYMBOL) begin
      position <= 3'd0;
    end else begin
      position <= position + 3'd1;
    end
  end

  // A frame that starts while the response is sent is dropped whole, so no
  // fragment of it is forwarded afterwards.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      frame_kept <= 1'b0;
      frame_ours <= 1'b0;
    end else if (symbol_zero) begin
      frame_kept <= for_node | (state == SEND);
      frame_ours <= for_node & (state == IDLE);
    end
  end

  assign forward = ring_in_valid & (state != SEND) & (symbol_zero ? ~for_node : ~frame_kept);

  // REQUEST CAPTURE
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      hs_write <= 1'b0;
      hs_addr  <= '0;
      hs_wdata <= '0;
    end else if (ring_in_valid && frame_ours && state == IDLE) begin
      case (position)
        3'd1: begin
          hs_write <= ring_in_data[6];
        end
        3'd2: begin
          hs_addr <= ring_in_data;
        end
        3'd3: begin
          hs_wdata[7:0] <= ring_in_data;
        end
        3'd4: begin
          hs_wdata[15:8] <= ring_in_data;
        end
        3'd5: begin
          hs_wdata[23:16] <= ring_in_data;
        end
        3'd6: begin
          hs_wdata[31:24] <= ring_in_data;
        end
        default: begin
        end
      endcase
    end
  end

  // HANDSHAKE, RING HALF
  rrm_sync u_ack_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (hs_ack),
    .q     (ack)
  );

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      state      <= IDLE;
      hs_req     <= 1'b0;
      send_index <= 3'd0;
    end else begin
      case (state)
        IDLE: begin
          if (ring_in_valid && frame_ours && position == LAST_SYMBOL) begin
            state  <= REQUEST;
            hs_req <= 1'b1;
          end
        end
        REQUEST: begin
          if (ack) begin
            state  <= RELEASE;
            hs_req <= 1'b0;
          end
        end
        RELEASE: begin
          if (!ack) begin
            state      <= SEND;
            send_index <= 3'd0;
          end
        end
        default: begin
          if (send_index == LAST_SYMBOL) begin
            state <= IDLE;
          end
          send_index <= send_index + 3'd1;
        end
      endcase
    end
  end

  // Status and read data are stable once the synchronized acknowledge is high.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      response_status <= 2'd0;
      response_data   <= '0;
    end else if (state == REQUEST && ack) begin
      response_status <= hs_status;
      response_data   <= hs_write ? hs_wdata : hs_rdata;
    end
  end

  // RESPONSE AND FORWARDING
  always_comb begin
    case (send_index)
      3'd0: begin
        response_symbol = MASTER_ID;
      end
      3'd1: begin
        response_symbol = {1'b1, hs_write, 4'd0, response_status};
      end
      3'd2: begin
        response_symbol = hs_addr;
      end
      3'd3: begin
        response_symbol = response_data[7:0];
      end
      3'd4: begin
        response_symbol = response_data[15:8];
      end
      3'd5: begin
        response_symbol = response_data[23:16];
      end
      default: begin
        response_symbol = response_data[31:24];
      end
    endcase
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data  <= '0;
    end else if (state == SEND) begin
      ring_out_valid <= 1'b1;
      ring_out_data  <= response_symbol;
    end else begin
      ring_out_valid <= forward;
      ring_out_data  <= ring_in_data;
    end
  end

endmodule
