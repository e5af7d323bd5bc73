// Self-checking top-level testbench of dmap
`timescale 1ns/1ps

module dmap_tb;
  import dmap_tb_pkg::*;

  typedef enum int {CLK_RUNNING, CLK_RESET, CLK_OPENING} clk_phase_t;
  typedef enum int {RING_RUNNING, RING_RESET} ring_phase_t;

  // Clocks and resets
  real clk_period_ns = 0.6779;
  real ring_period_ns = 8.0;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  // Ports
  logic [511:0] sym_data = '0;
  logic sym_valid = 1'b0;
  logic sym_frame_start = 1'b0;
  logic [767:0] amp_llr;
  logic amp_valid;
  logic amp_frame_start;
  logic [383:0] sign_llr;
  logic sign_valid;
  logic sign_frame_start;
  logic [767:0] post_llr = '0;
  logic post_valid = 1'b0;
  logic post_frame_start = 1'b0;
  logic [7:0] ring_in_data = 8'h00;
  logic ring_in_valid = 1'b0;
  logic [7:0] ring_out_data;
  logic ring_out_valid;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [40:0] scan_in = '0;
  logic [40:0] scan_out;

  dmap dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .sym_data         (sym_data),
    .sym_valid        (sym_valid),
    .sym_frame_start  (sym_frame_start),
    .amp_llr          (amp_llr),
    .amp_valid        (amp_valid),
    .amp_frame_start  (amp_frame_start),
    .sign_llr         (sign_llr),
    .sign_valid       (sign_valid),
    .sign_frame_start (sign_frame_start),
    .post_llr         (post_llr),
    .post_valid       (post_valid),
    .post_frame_start (post_frame_start),
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .ring_in_data     (ring_in_data),
    .ring_in_valid    (ring_in_valid),
    .ring_out_data    (ring_out_data),
    .ring_out_valid   (ring_out_valid),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // Models
  dmap_predictor predictor;
  dmap_fec fec;
  dmap_registers registers;
  ring_memory_node node_before;
  ring_memory_node node_after;

  string test_name = "workload";
  int seed = 1;
  int sweep_step = 1;
  int errors = 0;
  int amp_checked = 0;
  int sign_checked = 0;

  // Clock bookkeeping
  int clk_edge = 0;
  real clk_edge_ns = 0.0;
  int ring_edge = 0;
  real ring_edge_ns = 0.0;

  always @(posedge clk) begin
    clk_edge <= clk_edge + 1;
    clk_edge_ns = $realtime;
  end

  always @(posedge ring_clk) begin
    ring_edge <= ring_edge + 1;
    ring_edge_ns = $realtime;
  end

  // Reset bookkeeping
  clk_phase_t clk_phase = CLK_RESET;
  bit power_up = 1'b1;
  real previous_edge_ns = 0.0;
  real clk_fall_ns = 0.0;
  real clk_rise_ns = 1.0e9;
  int clk_reset_edge = 0;
  int open_edge = 0;
  ring_phase_t ring_phase = RING_RESET;
  real ring_fall_ns = 0.0;
  real ring_rise_ns = 1.0e9;
  int ring_reset_edge = 0;
  int ring_release_edge = 0;

  // West stimulus
  dmap_stimulus stimulus;
  bit west_hold = 1'b1;
  bit streaming = 1'b0;
  int stream_gap_percent = 0;
  int west_frame_starts [$];

  // Ring host
  bit direct_ring = 1'b0;
  logic [7:0] tx_data [$];
  bit tx_valid [$];
  logic [7:0] rx_bytes [$];
  logic [7:0] rx_packets [$][$];

  // Workload measurement
  int amp_beats_out = 0;
  int first_amp_edge = -1;
  int last_amp_edge = -1;

  // Errors by phase of a test, so that each phase's first miss shows in the log
  string phase_name = "";
  int phase_start_errors = 0;
  string phase_first_error = "";

  function automatic void fail(string text);
    errors++;
    if (phase_first_error == "") phase_first_error = $sformatf("%0.3f ns: %s", $realtime, text);
    if (errors <= 30) $display("ERROR %0.3f ns: %s", $realtime, text);
  endfunction

  function automatic void phase(string name);
    int count;
    count = errors + predictor.mistakes - phase_start_errors;
    if (phase_name != "") begin
      $display("phase %s: %0d errors%s", phase_name, count, count > 0 ? {", first at ", phase_first_error} : "");
    end
    phase_name = name;
    phase_start_errors = errors + predictor.mistakes;
    phase_first_error = "";
  endfunction

  function automatic void expect_value(string what, int got, int expected);
    if (got != expected) fail($sformatf("%s: read 0x%0h, expected 0x%0h", what, got, expected));
  endfunction

  // Output checks
  typedef enum int {OUTPUT_NORMAL, OUTPUT_EITHER, OUTPUT_IDLE, OUTPUT_UNCHECKED} output_rule_t;

  // Outputs before the power-up reset has acted are not judged
  function automatic output_rule_t output_rule(int at_edge);
    if (clk_phase == CLK_RUNNING && at_edge >= open_edge) return OUTPUT_NORMAL;
    if (power_up && at_edge - clk_reset_edge <= 4) return OUTPUT_UNCHECKED;
    if (at_edge - clk_reset_edge <= 2) return OUTPUT_NORMAL;
    if (at_edge - clk_reset_edge <= 4) return OUTPUT_EITHER;
    return OUTPUT_IDLE;
  endfunction

  function automatic string first_difference(logic [767:0] got, logic [767:0] expected, int width);
    for (int i = 0; i < 768 / width; i++) begin
      if (width == 12 && got[12*i +: 12] != expected[12*i +: 12]) return $sformatf("dimension %0d: got %0d/%0d, expected %0d/%0d", i,
        $signed(got[12*i + 6 +: 6]), $signed(got[12*i +: 6]), $signed(expected[12*i + 6 +: 6]), $signed(expected[12*i +: 6]));
      if (width == 6 && i < 64 && got[6*i +: 6] != expected[6*i +: 6]) return $sformatf("dimension %0d: got %0d, expected %0d", i,
        $signed(got[6*i +: 6]), $signed(expected[6*i +: 6]));
    end
    return "no difference";
  endfunction

  function automatic void check_beat(string name, int at_edge, dmap_expectation expected, bit valid, bit frame_start, logic [767:0] value,
                                     int width);
    bit [7:0] matched;
    output_rule_t rule;
    rule = output_rule(at_edge);
    if (rule == OUTPUT_UNCHECKED) return;
    if (rule == OUTPUT_IDLE) begin
      if (valid) fail($sformatf("%s_valid high at edge %0d during a clk reset", name, at_edge));
      return;
    end
    if (rule == OUTPUT_EITHER && !valid) return;
    if (expected == null) begin
      if (valid) fail($sformatf("%s_valid high at edge %0d with no beat due", name, at_edge));
      if (frame_start && valid) fail($sformatf("%s_frame_start high at edge %0d with no beat due", name, at_edge));
      return;
    end
    if (!valid) begin
      fail($sformatf("%s beat %0d missing at edge %0d", name, expected.beat, at_edge));
      return;
    end
    if (frame_start != expected.frame_start) fail($sformatf("%s_frame_start is %0b at edge %0d, expected %0b", name, frame_start, at_edge,
      expected.frame_start));
    if (expected.values.size() == 0) return;

    matched = '0;
    foreach (expected.values[i]) begin
      if (expected.frame.alive[expected.candidate[i]] && value == expected.values[i]) matched[expected.candidate[i]] = 1'b1;
    end
    if (matched == '0) begin
      int first;
      first = -1;
      foreach (expected.candidate[i]) if (first < 0 && expected.frame.alive[expected.candidate[i]]) first = i;
      fail($sformatf("%s beat %0d of frame %0d at edge %0d differs (%0d settings candidates left): %s", name, expected.beat,
        expected.frame.number, at_edge, $countones(expected.frame.alive),
        first < 0 ? "frame already inconsistent" : first_difference(value, expected.values[first], width)));
    end else begin
      expected.frame.alive = expected.frame.alive & matched;
    end
  endfunction

  function automatic void check_outputs(int at_edge);
    dmap_expectation expected;
    expected = null;
    if (predictor.amp_expected.exists(at_edge)) begin
      expected = predictor.amp_expected[at_edge];
      predictor.amp_expected.delete(at_edge);
    end
    check_beat("amp", at_edge, expected, amp_valid, amp_frame_start, amp_llr, 12);
    if (expected != null && amp_valid) begin
      amp_checked++;
      if (expected.beat < 64) expected.frame.amp_seen[expected.beat] = amp_llr;
    end
    if (amp_valid) begin
      amp_beats_out++;
      if (first_amp_edge < 0) first_amp_edge = at_edge;
      last_amp_edge = at_edge;
    end

    expected = null;
    if (predictor.sign_expected.exists(at_edge)) begin
      expected = predictor.sign_expected[at_edge];
      predictor.sign_expected.delete(at_edge);
    end
    check_beat("sign", at_edge, expected, sign_valid, sign_frame_start, {384'b0, sign_llr}, 6);
    if (expected != null && sign_valid) sign_checked++;
  endfunction

  // Time from rst_n rising until the ports open. A COMMIT's transfer that may still be in
  // flight at the reset is answered first and then followed by the reload, which takes longer.
  function automatic real opening_ns();
    if (registers.commits > 0 && registers.last_commit_ns >= clk_fall_ns - TRANSFER_SPAN_NS
        && registers.last_commit_ns <= clk_fall_ns + TRANSFER_START_NS) return TRANSFER_OPENING_NS;
    return OPENING_NS;
  endfunction

  // clk side, once per cycle: inputs sampled at the last rising at_edge, outputs loaded there
  always @(negedge clk) service_clk();

  function automatic void service_clk();
    int at_edge;
    bit next_valid;
    bit next_start;
    logic [767:0] next_posterior;
    bit next_sym_valid;
    bit next_sym_start;
    logic [511:0] next_sym_data;
    at_edge = clk_edge;

    if (clk_phase == CLK_RUNNING && !rst_n && clk_edge_ns > clk_fall_ns) begin
      clk_phase = CLK_RESET;
      clk_reset_edge = at_edge;
      $display("clk reset seen at edge %0d", at_edge);
      predictor.reset_fall(at_edge, clk_edge_ns);
    end
    if (clk_phase == CLK_RESET && rst_n && clk_edge_ns > clk_rise_ns) clk_phase = CLK_OPENING;
    if (clk_phase == CLK_OPENING && clk_edge_ns >= clk_rise_ns + opening_ns() - 0.0005) begin
      if (ring_phase != RING_RUNNING) fail("testbench: clk ports opening while the ring side is in reset");
      clk_phase = CLK_RUNNING;
      power_up = 1'b0;
      open_edge = at_edge;
      predictor.reopen(clk_edge_ns, registers.committed, registers.committed_permutation);
    end
    if (clk_phase == CLK_OPENING && clk_edge_ns + (clk_edge_ns - previous_edge_ns) >= clk_rise_ns + opening_ns() - 0.0005) begin
      west_hold = 1'b0;
      fec.blocked_to = at_edge;
    end
    previous_edge_ns = clk_edge_ns;

    if (clk_phase != CLK_RUNNING && clk_phase != CLK_RESET && (sym_valid || (post_valid && post_frame_start))) begin
      fail($sformatf("testbench: traffic at edge %0d while the ports open", at_edge));
    end
    predictor.step(at_edge, clk_edge_ns, clk_phase == CLK_RUNNING, sym_valid, sym_frame_start, sym_data, post_valid, post_frame_start,
                   post_llr);
    check_outputs(at_edge);
    if (clk_phase == CLK_RUNNING && sym_valid && sym_frame_start) begin
      west_frame_starts.push_back(at_edge);
      if (west_frame_starts.size() > 8) void'(west_frame_starts.pop_front());
    end

    while (predictor.departures.size() > 0) void'(fec.depart(predictor.departures.pop_front(), at_edge, 1'b0));

    if (streaming && stimulus.size() < 64) stimulus.push_frame(64, stream_gap_percent);
    if (west_hold || stimulus.size() == 0) begin
      sym_valid <= 1'b0;
      sym_frame_start <= 1'b0;
      sym_data <= dmap_stimulus::random_samples();
    end else begin
      stimulus.pop(next_sym_valid, next_sym_start, next_sym_data);
      sym_valid <= next_sym_valid;
      sym_frame_start <= next_sym_start;
      sym_data <= next_sym_data;
    end
    fec.drive(at_edge + 1, next_valid, next_start, next_posterior);
    post_valid <= next_valid;
    post_frame_start <= next_start;
    post_llr <= next_posterior;
  endfunction

  // Ring side, once per ring cycle
  always @(negedge ring_clk) service_ring();

  function automatic void service_ring();
    int at_edge;
    bit host_valid;
    logic [7:0] host_data;
    at_edge = ring_edge;
    registers.now_ns = ring_edge_ns;
    registers.tick();

    if (ring_phase == RING_RUNNING && !ring_rst_n && ring_edge_ns > ring_fall_ns) begin
      ring_phase = RING_RESET;
      ring_reset_edge = at_edge;
      registers.ring_reset_fall(ring_edge_ns);
    end
    if (ring_phase == RING_RESET && ring_rst_n && ring_edge_ns > ring_rise_ns) begin
      ring_phase = RING_RUNNING;
      ring_release_edge = at_edge;
      registers.ring_reset_release(ring_edge_ns);
    end

    registers.step(ring_in_valid, ring_in_data);
    if (ring_phase == RING_RUNNING || at_edge - ring_reset_edge >= 4) begin
      if (ring_out_valid !== registers.out_valid) begin
        fail($sformatf("ring_out_valid is %0b at ring edge %0d, expected %0b", ring_out_valid, at_edge, registers.out_valid));
      end else if (ring_out_valid && ((ring_out_data ^ registers.out_data) & registers.out_mask) != 8'h00) begin
        fail($sformatf("ring_out_data is 0x%02h at ring edge %0d, expected 0x%02h (mask 0x%02h)", ring_out_data, at_edge,
          registers.out_data, registers.out_mask));
      end
    end

    node_after.now_ns = ring_edge_ns;
    node_after.step(ring_out_valid, ring_out_data);
    if (node_after.out_valid) begin
      rx_bytes.push_back(node_after.out_data);
    end else if (rx_bytes.size() > 0) begin
      rx_packets.push_back(rx_bytes);
      rx_bytes.delete();
    end

    host_valid = 1'b0;
    host_data = 8'h00;
    if (tx_valid.size() > 0) begin
      host_valid = tx_valid.pop_front();
      host_data = tx_data.pop_front();
    end
    node_before.now_ns = ring_edge_ns;
    node_before.step(host_valid, host_data);
    if (direct_ring) begin
      ring_in_valid <= host_valid;
      ring_in_data <= host_valid ? host_data : 8'($urandom);
    end else begin
      ring_in_valid <= node_before.out_valid;
      ring_in_data <= node_before.out_valid ? node_before.out_data : 8'($urandom);
    end
  endfunction

  // Ring host: node_before executes hop 0, the block hop 1, node_after hop 2
  task automatic ring_post(logic [7:0] command, logic [7:0] address, logic [7:0] data);
    tx_valid.push_back(1'b1);
    tx_data.push_back(command);
    tx_valid.push_back(1'b1);
    tx_data.push_back(address);
    tx_valid.push_back(1'b1);
    tx_data.push_back(data);
    tx_valid.push_back(1'b0);
    tx_data.push_back(8'h00);
  endtask

  task automatic ring_idle_until_sent();
    while (tx_valid.size() > 0) @(posedge ring_clk);
  endtask

  // Transactions run in a process of their own, so that each call site stays small
  logic [7:0] request_command;
  logic [7:0] request_address;
  logic [7:0] request_data;
  bit request_pending = 1'b0;
  logic [7:0] reply_bytes [$];

  initial begin
    forever begin
      int waited;
      wait (request_pending);
      while (tx_valid.size() > 0) @(posedge ring_clk);
      repeat (6) @(posedge ring_clk);
      rx_packets.delete();
      ring_post(request_command, request_address, request_data);
      waited = 0;
      while (rx_packets.size() == 0 && waited < 40) begin
        @(posedge ring_clk);
        waited++;
      end
      reply_bytes.delete();
      if (rx_packets.size() == 0) begin
        fail($sformatf("ring packet 0x%02h 0x%02h 0x%02h did not come back", request_command, request_address, request_data));
      end else begin
        reply_bytes = rx_packets.pop_front();
        if (reply_bytes.size() != 3) begin
          fail($sformatf("ring packet 0x%02h 0x%02h came back with %0d bytes", request_command, request_address, reply_bytes.size()));
        end else if (reply_bytes[1] != request_address) begin
          fail($sformatf("ring packet came back with address 0x%02h, sent 0x%02h", reply_bytes[1], request_address));
        end
      end
      request_pending = 1'b0;
    end
  end

  task automatic ring_transaction(logic [7:0] command, logic [7:0] address, logic [7:0] data, output logic [7:0] reply [$]);
    request_command = command;
    request_address = address;
    request_data = data;
    request_pending = 1'b1;
    wait (!request_pending);
    reply = reply_bytes;
  endtask

  task automatic ring_write(logic [7:0] address, logic [7:0] data);
    logic [7:0] reply [$];
    ring_transaction(8'h41, address, data, reply);
    if (reply.size() == 3 && (reply[0] != 8'hc0 || reply[2] != data)) begin
      fail($sformatf("write of 0x%02h came back as 0x%02h .. 0x%02h", address, reply[0], reply[2]));
    end
  endtask

  task automatic ring_read(logic [7:0] address, output logic [7:0] data);
    logic [7:0] reply [$];
    ring_transaction(8'h01, address, 8'h5a, reply);
    data = 8'h00;
    if (reply.size() == 3) begin
      if (reply[0] != 8'h80) fail($sformatf("read of 0x%02h came back with command 0x%02h", address, reply[0]));
      data = reply[2];
    end
  endtask

  task automatic ring_read_pair(logic [7:0] address, output int value);
    logic [7:0] low;
    logic [7:0] high;
    ring_read(address, low);
    ring_read(address + 8'h01, high);
    value = {high, low};
  endtask

  task automatic wait_ring(int cycles);
    repeat (cycles) @(posedge ring_clk);
  endtask

  task automatic wait_clk(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // Stage only what differs
  task automatic stage_settings(settings_t settings, permutation_t permutation);
    if (registers.staged.noise_x != settings.noise_x) ring_post(8'h41, 8'h01, settings.noise_x);
    if (registers.staged.noise_y != settings.noise_y) ring_post(8'h41, 8'h02, settings.noise_y);
    for (int i = 0; i < 4; i++) begin
      if (registers.staged.prior[8*i +: 8] != settings.prior[8*i +: 8]) ring_post(8'h41, 8'(3 + i), settings.prior[8*i +: 8]);
    end
    if (registers.staged_permutation.stride != permutation.stride) ring_post(8'h41, 8'h07, {2'b00, permutation.stride});
    if (registers.staged_permutation.offset != permutation.offset) ring_post(8'h41, 8'h08, {2'b00, permutation.offset});
    ring_idle_until_sent();
    wait_ring(6);
  endtask

  // Stage, commit and wait out the transfer
  task automatic apply_settings(settings_t settings, permutation_t permutation);
    stage_settings(settings, permutation);
    commit();
  endtask

  task automatic commit();
    logic [7:0] status;
    int tries;
    ring_write(8'h09, 8'h01);
    tries = 0;
    do begin
      wait_ring(4);
      ring_read(8'h09, status);
      tries++;
    end while (status[0] && tries < 20);
    if (status[0]) fail("COMMIT stays busy");
  endtask

  task automatic expect_counters(int unmatched, int missed, int overrun, int short_frames, int collisions);
    int value;
    int expected [5];
    string names [5];
    expected = '{unmatched, missed, overrun, short_frames, collisions};
    names = '{"CNT_UNMATCHED", "CNT_MISSED", "CNT_OVERRUN", "CNT_SHORT", "CNT_COLLISION"};
    wait_ring(40);
    for (int i = 0; i < 5; i++) begin
      ring_read_pair(8'(8'h10 + 2 * i), value);
      expect_value(names[i], value, expected[i]);
      if (predictor.counter[i] != expected[i]) fail($sformatf("testbench: scoreboard counts %0d for %s, the test expects %0d",
        predictor.counter[i], names[i], expected[i]));
    end
  endtask

  function automatic bit recompute_busy(int beats);
    if (predictor.reading.size() == 0 || predictor.current == null) return 0;
    return predictor.current.beats >= beats;
  endfunction

  function automatic bit datapath_quiet();
    return stimulus.size() == 0 && predictor.outstanding.size() == 0 && predictor.writing == null && predictor.reading.size() == 0
      && predictor.amp_expected.size() == 0 && predictor.sign_expected.size() == 0 && fec.schedule.size() == 0;
  endfunction

  task automatic drain();
    int waited;
    streaming = 1'b0;
    waited = 0;
    while (!datapath_quiet() && waited < 20000) begin
      @(posedge clk);
      waited++;
    end
    if (!datapath_quiet()) fail("datapath did not drain");
    wait_clk(20);
  endtask

  // Resets, each low for exactly the minimum number of rising edges of its own clock
  // A pin moves only at least 20 ps away from the rising edges of both clocks,
  // so that no edge samples it in a race and both simulators count alike.
  function automatic bit near_rising_edge(real last_edge_ns, real period_ns);
    real since;
    since = $realtime - last_edge_ns;
    since = since - period_ns * $floor(since / period_ns);
    return since < 0.02 || since > period_ns - 0.02;
  endfunction

  task automatic clear_of_edges();
    while (near_rising_edge(clk_edge_ns, clk_period_ns) || near_rising_edge(ring_edge_ns, ring_period_ns)) #0.01;
  endtask

  task automatic clk_reset_assert();
    #0.1;
    clear_of_edges();
    rst_n = 1'b0;
    clk_fall_ns = $realtime;
    clk_rise_ns = 1.0e9;
  endtask

  task automatic clk_reset_prepare();
    west_hold = 1'b1;
    stimulus.clear();
    streaming = 1'b0;
    fec.blocked_from = clk_edge + 1;
    fec.blocked_to = 1 << 30;
  endtask

  // Called just after the last rising edge that is to sample the pin low
  task automatic clk_reset_release();
    #0.1;
    clear_of_edges();
    rst_n = 1'b1;
    clk_rise_ns = $realtime;
  endtask

  task automatic clk_reset_hold();
    repeat (RESET_CLK_EDGES - 5) @(posedge clk);
    clk_reset_prepare();
    repeat (5) @(posedge clk);
    clk_reset_release();
  endtask

  task automatic clk_reset();
    clk_reset_assert();
    clk_reset_hold();
  endtask

  task automatic ring_reset_assert();
    clear_of_edges();
    ring_rst_n = 1'b0;
    ring_fall_ns = $realtime;
    ring_rise_ns = 1.0e9;
  endtask

  task automatic ring_reset_release();
    clear_of_edges();
    ring_rst_n = 1'b1;
    ring_rise_ns = $realtime;
  endtask

  task automatic ring_reset_hold();
    repeat (RESET_RING_EDGES) @(posedge ring_clk);
    #0.1;
    ring_reset_release();
  endtask

  task automatic both_resets();
    clk_reset_assert();
    ring_reset_assert();
    fork
      clk_reset_hold();
      ring_reset_hold();
    join
  endtask

  task automatic wait_open();
    while (clk_phase != CLK_RUNNING) @(posedge clk);
  endtask

  // Both pins are low from time 0, before either clock starts
  task automatic power_on();
    fork
      clk_reset_hold();
      ring_reset_hold();
    join
    wait_open();
    wait_ring(8);
  endtask

  // Reset pulse lengths, counted from the pins
  int rst_low_edges = 0;
  int ring_rst_low_edges = 0;

  always @(posedge clk) if (!rst_n) rst_low_edges++;
  always @(posedge ring_clk) if (!ring_rst_n) ring_rst_low_edges++;

  // A reset held longer on purpose only has to reach the minimum
  bit clk_reset_long = 1'b0;

  always @(posedge rst_n) begin
    if (clk_reset_long ? rst_low_edges < RESET_CLK_EDGES : rst_low_edges != RESET_CLK_EDGES) begin
      fail($sformatf("testbench: rst_n low for %0d rising clk edges, the minimum is %0d", rst_low_edges, RESET_CLK_EDGES));
    end
    rst_low_edges = 0;
  end

  always @(posedge ring_rst_n) begin
    if (ring_rst_low_edges != RESET_RING_EDGES) begin
      fail($sformatf("testbench: ring_rst_n low for %0d rising ring_clk edges, the minimum is %0d", ring_rst_low_edges,
                     RESET_RING_EDGES));
    end
    ring_rst_low_edges = 0;
  end

  // Status crossing, watched only to time resets against the ring side's captures
  // The sign-off bench must not reach inside the design, and its netlist runs
  // have no such signal, so the watch is compiled only with DMAP_TB_PROBES.
  int snapshot_changes = 0;
  bit snapshot_recording = 1'b0;
  real snapshot_times [$];

`ifdef DMAP_TB_PROBES
  always @(dut.u_control.u_status_crossing.snapshot) begin
    snapshot_changes++;
    if (snapshot_recording) snapshot_times.push_back($realtime);
  end
`endif

  `include "tb/dmap_tb_tests.svh"
  `include "tb/dmap_tb_assertions.svh"

  initial begin
    real phase_ns;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    void'($value$plusargs("sweep_step=%d", sweep_step));
    void'($urandom(seed));
    predictor = new();
    fec = new();
    stimulus = new();
    registers = new(predictor);
    node_before = new();
    node_after = new();
    registers.hold();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    clk_fall_ns = 0.0;
    ring_fall_ns = 0.0;
    clk_reset_edge = 0;
    ring_reset_edge = 0;

    phase_ns = 0.001 * $urandom_range(100, 3000);
    fork
      begin
        #(phase_ns);
        forever #(clk_period_ns / 2.0) clk = ~clk;
      end
      begin
        #(0.001 * $urandom_range(100, 7000));
        forever #(ring_period_ns / 2.0) ring_clk = ~ring_clk;
      end
      begin
        #(watchdog_ns());
        $display("ERROR watchdog expired in test %s at %0.3f ns", test_name, $realtime);
        $display("BENCH FAIL watchdog");
        $finish;
      end
    join_none

    run_test();
    phase("");

    errors += predictor.mistakes;
    $display("checked %0d amplitude beats and %0d sign beats in %0d clk cycles", amp_checked, sign_checked, clk_edge);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in test %s", errors, test_name);
    end
    $finish;
  end

endmodule
