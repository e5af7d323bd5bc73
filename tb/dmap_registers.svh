// Reference of the block's own ring node and register map
class dmap_registers extends ring_node;

  localparam real RING_NS = 8.0;

  dmap_predictor predictor;
  settings_t staged;
  permutation_t staged_permutation;
  settings_t committed;
  permutation_t committed_permutation;
  bit sensor_enable;
  logic [9:0] temperature_code;
  logic [9:0] supply_code;
  real codes_known_ns;
  bit conversion_waiting;
  real conversion_ns;
  logic [15:0] latch [8];
  logic [15:0] latch_mask [8];
  real busy_known_ns;
  real ring_fall_ns;
  real ring_release_ns;
  int commits;
  real last_commit_ns;

  function new(dmap_predictor predictor);
    super.new();
    this.predictor = predictor;
    ring_fall_ns = -1.0e9;
    ring_release_ns = -1.0e9;
    commits = 0;
    defaults();
  endfunction

  function void defaults();
    staged = DEFAULT_SETTINGS;
    committed = DEFAULT_SETTINGS;
    staged_permutation = DEFAULT_PERMUTATION;
    committed_permutation = DEFAULT_PERMUTATION;
    sensor_enable = 0;
    temperature_code = 10'd0;
    supply_code = 10'd0;
    codes_known_ns = now_ns + 16 * RING_NS;
    conversion_waiting = 0;
    foreach (latch[i]) begin
      latch[i] = 16'h0000;
      latch_mask[i] = 16'hffff;
    end
    fragments = 0;
    busy_known_ns = now_ns + 200.0;
  endfunction

  function void ring_reset_fall(real fall_ns);
    now_ns = fall_ns;
    ring_fall_ns = fall_ns;
    hold();
    defaults();
  endfunction

  function void ring_reset_release(real release_ns);
    ring_release_ns = release_ns;
    release_hold();
  endfunction

  // Conversion results are taken from the stimulus package when they land
  function void tick();
    if (conversion_waiting && now_ns >= conversion_ns + 10 * RING_NS) begin
      temperature_code = sensor_stim_pkg::temperature;
      supply_code = sensor_stim_pkg::supply;
      conversion_waiting = 0;
    end
  endfunction

  function bit snapshot_known(real change_ns);
    if (now_ns < change_ns + SNAPSHOT_AGE_NS) return 0;
    if (now_ns < ring_release_ns + 2 * SNAPSHOT_AGE_NS && change_ns + SNAPSHOT_AGE_NS > ring_fall_ns) return 0;
    return 1;
  endfunction

  function logic [7:0] low_byte(int pair, logic [15:0] value, bit known);
    latch[pair] = value;
    latch_mask[pair] = known ? 16'hffff : 16'h0000;
    return value[7:0];
  endfunction

  virtual function logic [7:0] read_register(logic [7:0] address, output logic [7:0] mask);
    bit known;
    int pair;
    mask = 8'hff;
    case (address)
      8'h00: return 8'hd7;
      8'h01: return staged.noise_x;
      8'h02: return staged.noise_y;
      8'h03: return staged.prior[7:0];
      8'h04: return staged.prior[15:8];
      8'h05: return staged.prior[23:16];
      8'h06: return staged.prior[31:24];
      8'h07: return {2'b00, staged_permutation.stride};
      8'h08: return {2'b00, staged_permutation.offset};
      8'h09: begin
        mask = 8'hfc;
        if (now_ns >= busy_known_ns) mask[0] = 1'b1;
        if (snapshot_known(predictor.configured_change_ns)) mask[1] = 1'b1;
        return {6'b0, predictor.configured, 1'b0};
      end
      8'h0a: return {7'b0, sensor_enable};
      8'h0b, 8'h0d: begin
        known = now_ns >= codes_known_ns && !conversion_waiting;
        if (!known) mask = 8'h00;
        return low_byte(address == 8'h0b ? 0 : 1, {6'b0, address == 8'h0b ? temperature_code : supply_code}, known);
      end
      8'h0c, 8'h0e: begin
        pair = (address == 8'h0c) ? 0 : 1;
        mask = latch_mask[pair][15:8] | 8'hfc;
        return {6'b0, latch[pair][9:8]};
      end
      8'h10, 8'h12, 8'h14, 8'h16, 8'h18: begin
        pair = 2 + (address - 8'h10) / 2;
        known = snapshot_known(predictor.counter_change_ns[pair - 2]);
        if (!known) mask = 8'h00;
        return low_byte(pair, 16'(predictor.counter[pair - 2]), known);
      end
      8'h11, 8'h13, 8'h15, 8'h17, 8'h19: begin
        pair = 2 + (address - 8'h11) / 2;
        mask = latch_mask[pair][15:8];
        return latch[pair][15:8];
      end
      8'h1a: return low_byte(7, 16'(fragments), 1);
      8'h1b: begin
        mask = latch_mask[7][15:8];
        return latch[7][15:8];
      end
      8'h1c, 8'h1d: begin
        if (!(predictor.applied_known() && snapshot_known(predictor.applied_change_ns))) mask = 8'hc0;
        return {2'b00, address == 8'h1c ? predictor.applied.stride : predictor.applied.offset};
      end
      default: return 8'h00;
    endcase
  endfunction

  virtual function void write_register(logic [7:0] address, logic [7:0] data);
    case (address)
      8'h01: staged.noise_x = data;
      8'h02: staged.noise_y = data;
      8'h03: staged.prior[7:0] = data;
      8'h04: staged.prior[15:8] = data;
      8'h05: staged.prior[23:16] = data;
      8'h06: staged.prior[31:24] = data;
      8'h07: staged_permutation.stride = data[5:0] | 6'd1;
      8'h08: staged_permutation.offset = data[5:0];
      8'h09: begin
        if (data[0]) begin
          if (now_ns < busy_known_ns) $display("BENCH NOTE COMMIT at %0.1f ns may meet a busy transfer", now_ns);
          committed = staged;
          committed_permutation = staged_permutation;
          predictor.history.add(command_ns, now_ns, committed);
          predictor.commit_permutation(committed_permutation, command_ns, now_ns);
          busy_known_ns = now_ns + 200.0;
          commits++;
          last_commit_ns = now_ns;
        end
      end
      8'h0a: begin
        if (data[0] != sensor_enable || data[1]) codes_known_ns = now_ns + 16 * RING_NS;
        sensor_enable = data[0];
        if (!data[0]) begin
          temperature_code = 10'd0;
          supply_code = 10'd0;
          conversion_waiting = 0;
        end else if (data[1]) begin
          conversion_waiting = 1;
          conversion_ns = now_ns;
        end
      end
      default: ;
    endcase
  endfunction

endclass
