// Ring node rules; the register file behind it is supplied by a subclass
class ring_node;

  node_state_t state;
  bit execute;
  bit write_packet;
  logic [7:0] address;
  int fragments;
  real now_ns;
  real command_ns;
  bit out_valid;
  logic [7:0] out_data;
  logic [7:0] out_mask;

  function new();
    state = NODE_IDLE;
    fragments = 0;
    out_valid = 0;
    out_data = 8'h00;
    out_mask = 8'hff;
  endfunction

  virtual function logic [7:0] read_register(logic [7:0] address, output logic [7:0] mask);
    mask = 8'hff;
    return 8'h00;
  endfunction

  virtual function void write_register(logic [7:0] address, logic [7:0] data);
  endfunction

  function void count_fragment();
    if (fragments < 65535) fragments++;
  endfunction

  function void hold();
    state = NODE_HELD;
    out_valid = 0;
  endfunction

  function void release_hold();
    state = NODE_DISCARD;
    out_valid = 0;
  endfunction

  // One ring cycle: the byte sampled now gives the output of the next cycle
  function void step(bit valid, logic [7:0] data);
    out_valid = 0;
    out_mask = 8'hff;
    case (state)
      NODE_HELD: ;
      NODE_DISCARD: if (!valid) state = NODE_IDLE;
      NODE_IDLE: begin
        if (valid) begin
          command_ns = now_ns;
          execute = !data[7] && data[5:0] == 6'd0;
          write_packet = data[6];
          out_valid = 1;
          if (data[7]) out_data = data;
          else if (data[5:0] != 6'd0) out_data = {data[7:6], data[5:0] - 6'd1};
          else out_data = {1'b1, data[6:0]};
          state = NODE_ADDRESS;
        end
      end
      NODE_ADDRESS: begin
        if (valid) begin
          address = data;
          out_valid = 1;
          out_data = data;
          state = NODE_DATA;
        end else begin
          count_fragment();
          state = NODE_IDLE;
        end
      end
      NODE_DATA: begin
        if (valid) begin
          out_valid = 1;
          out_data = data;
          if (execute && write_packet) write_register(address, data);
          if (execute && !write_packet) out_data = read_register(address, out_mask);
          state = NODE_END;
        end else begin
          count_fragment();
          state = NODE_IDLE;
        end
      end
      NODE_END: begin
        if (valid) begin
          count_fragment();
          state = NODE_DISCARD;
        end else begin
          state = NODE_IDLE;
        end
      end
      default: state = NODE_IDLE;
    endcase
  endfunction

endclass
