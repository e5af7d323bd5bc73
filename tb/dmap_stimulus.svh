// Beats waiting for the west port, and random values for them
class dmap_stimulus;

  logic [511:0] data [$];
  bit valid [$];
  bit start [$];

  static function logic [511:0] random_samples();
    logic [511:0] value;
    for (int i = 0; i < 16; i++) value[32*i +: 32] = $urandom;
    return value;
  endfunction

  static function settings_t random_settings();
    settings_t value;
    value.noise_x = 8'($urandom_range(4, 96));
    value.noise_y = 8'($urandom_range(4, 96));
    for (int i = 0; i < 4; i++) value.prior[8*i +: 8] = 8'($urandom_range(0, 120));
    return value;
  endfunction

  function void push(bit beat_valid, bit frame_start, logic [511:0] samples);
    valid.push_back(beat_valid);
    start.push_back(frame_start);
    data.push_back(samples);
  endfunction

  function void push_frame(int beats, int gap_percent);
    for (int b = 0; b < beats; b++) begin
      push(1'b1, b == 0, random_samples());
      while (gap_percent > 0 && b < beats - 1 && $urandom_range(99) < gap_percent) push(1'b0, 1'b0, random_samples());
    end
  endfunction

  function void push_idle(int cycles);
    for (int i = 0; i < cycles; i++) push(1'b0, 1'b0, random_samples());
  endfunction

  function int size();
    return valid.size();
  endfunction

  function void clear();
    valid.delete();
    start.delete();
    data.delete();
  endfunction

  function void pop(output bit beat_valid, output bit frame_start, output logic [511:0] samples);
    beat_valid = valid.pop_front();
    frame_start = start.pop_front();
    samples = data.pop_front();
  endfunction

endclass
