// Testbench ring node with a plain 256-byte register file
class ring_memory_node extends ring_node;

  logic [7:0] memory [256];

  function new();
    super.new();
    foreach (memory[i]) memory[i] = 8'(i * 7 + 3);
  endfunction

  virtual function logic [7:0] read_register(logic [7:0] address, output logic [7:0] mask);
    mask = 8'hff;
    return memory[address];
  endfunction

  virtual function void write_register(logic [7:0] address, logic [7:0] data);
    memory[address] = data;
  endfunction

endclass
