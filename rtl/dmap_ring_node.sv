// Register ring node. Every byte of a packet is forwarded one ring cycle
// later, with the hop count decremented on the way, or the done bit set and
// the register access made when the hop count has reached zero. Packets are
// framed only by idle cycles, so after reset the node skips bytes until it
// has seen one, and runs shorter or longer than three bytes count as fragments.
module dmap_ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n,

  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,

  output logic [7:0]  access_addr,
  output logic        access_write,
  output logic        access_read,
  output logic [7:0]  access_write_data,
  input  logic [7:0]  access_read_data,

  output logic [15:0] fragment_count
);

  typedef enum logic [2:0] {
    SKIP,
    IDLE,
    BYTE1,
    BYTE2,
    TAIL
  } node_state_t;

  node_state_t state;
  node_state_t state_next;
  logic        execute;
  logic        execute_write;
  logic [7:0]  forward_data;
  logic        forward;
  logic        fragment;

  // Command byte fields
  logic       command_done;
  logic       command_write;
  logic [5:0] command_hops;

  assign command_done = ring_in_data[7];
  assign command_write = ring_in_data[6];
  assign command_hops = ring_in_data[5:0];

  // Parser
  always_comb begin
    state_next = state;
    forward = 1'b0;
    fragment = 1'b0;
    forward_data = ring_in_data;
    unique case (state)
      SKIP: begin
        if (!ring_in_valid) begin
          state_next = IDLE;
        end
      end
      IDLE: begin
        if (ring_in_valid) begin
          state_next = BYTE1;
          forward = 1'b1;
          if (!command_done && command_hops != 6'd0) begin
            forward_data = {1'b0, command_write, command_hops - 6'd1};
          end else if (!command_done) begin
            forward_data = {1'b1, command_write, 6'd0};
          end
        end
      end
      BYTE1: begin
        if (ring_in_valid) begin
          state_next = BYTE2;
          forward = 1'b1;
        end else begin
          state_next = IDLE;
          fragment = 1'b1;
        end
      end
      BYTE2: begin
        if (ring_in_valid) begin
          state_next = TAIL;
          forward = 1'b1;
          if (execute && !execute_write) begin
            forward_data = access_read_data;
          end
        end else begin
          state_next = IDLE;
          fragment = 1'b1;
        end
      end
      TAIL: begin
        if (ring_in_valid) begin
          state_next = SKIP;
          fragment = 1'b1;
        end else begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = SKIP;
      end
    endcase
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      state <= SKIP;
    end else begin
      state <= state_next;
    end
  end

  // Packet held for execution
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      execute <= 1'b0;
      execute_write <= 1'b0;
    end else if (state == IDLE && ring_in_valid) begin
      execute <= !command_done && command_hops == 6'd0;
      execute_write <= command_write;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (state == BYTE1 && ring_in_valid) begin
      access_addr <= ring_in_data;
    end
  end

  // Register access on the data byte
  assign access_write = state == BYTE2 && ring_in_valid && execute && execute_write;
  assign access_read = state == BYTE2 && ring_in_valid && execute && !execute_write;
  assign access_write_data = ring_in_data;

  // Forwarding register
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= forward;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (forward) begin
      ring_out_data <= forward_data;
    end
  end

  // Fragment counter
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      fragment_count <= 16'd0;
    end else if (fragment && fragment_count != 16'hFFFF) begin
      fragment_count <= fragment_count + 16'd1;
    end
  end

endmodule
