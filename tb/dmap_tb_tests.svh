// Test programs of dmap_tb, selected by +test=NAME

function automatic real watchdog_ns();
  case (test_name)
    "arith": return 200000.0;
    "commit": return 150000.0;
    "ring": return 100000.0;
    "config_reset", "status_reset": return 3000000.0;
    default: return 60000.0;
  endcase
endfunction

// Sustained full rate; the steady window gives the throughput figures
task automatic test_workload();
  int beats_before;
  int edge_before;
  real start_ns;
  power_on();
  apply_settings(dmap_stimulus::random_settings(), DEFAULT_PERMUTATION);
  streaming = 1'b1;
  first_amp_edge = -1;
  while (first_amp_edge < 0) @(posedge clk);
  wait_clk(64);
  beats_before = amp_beats_out;
  edge_before = clk_edge;
  start_ns = $realtime;
  wait_clk(2560);
  $display("FIGURE symbols_per_cycle %0.3f", 16.0 * (amp_beats_out - beats_before) / (clk_edge - edge_before));
  $display("FIGURE gbaud %0.3f", 1.475 * 16.0 * (amp_beats_out - beats_before) / (clk_edge - edge_before));
  $display("FIGURE steady_start_ns %0.1f", start_ns);
  $display("FIGURE steady_end_ns %0.1f", $realtime);
  drain();
  expect_counters(0, 0, 0, 0, 0);
  $display("FIGURE cycles %0d", clk_edge);
endtask

// Directed arithmetic vectors from the model, one slice position each
task automatic test_arith();
  int file;
  string line;
  int lines;
  int group_count;
  logic [7:0] noise_x;
  logic [7:0] noise_y;
  logic [31:0] prior;
  logic [127:0] vector_sample;
  logic [191:0] vector_posterior;
  logic [191:0] vector_amplitude;
  logic [95:0] vector_sign;
  settings_t group_settings [$];
  int vector_group [$];
  logic [127:0] vector_samples [$];
  logic [191:0] vector_posteriors [$];

  file = $fopen("tests/cases/arith_vectors.hex", "r");
  if (file == 0) begin
    fail("cannot open tests/cases/arith_vectors.hex");
    return;
  end
  lines = 0;
  while (!$feof(file)) begin
    settings_t settings;
    int found;
    if ($fgets(line, file) == 0) break;
    if (line.len() < 10 || line.substr(0, 1) == "//") continue;
    found = $sscanf(line, "%h %h %h %h %h %h %h", noise_x, noise_y, prior, vector_sample, vector_posterior, vector_amplitude, vector_sign);
    if (found != 7) begin
      fail($sformatf("vector line cannot be read: %s", line));
      continue;
    end
    lines++;
    settings = '{noise_x: noise_x, noise_y: noise_y, prior: prior};

    // The bench's own model must agree with the file before the design is judged
    for (int d = 0; d < 16; d++) begin
      if (dmap_arith::amp_dimension(vector_sample[8*d +: 8], dmap_arith::noise_of(d, settings), prior) != vector_amplitude[12*d +: 12]
          || dmap_arith::sign_dimension(vector_sample[8*d +: 8], dmap_arith::noise_of(d, settings), vector_posterior[12*d +: 12]) != vector_sign[6*d +: 6]) begin
        fail($sformatf("testbench model and vector file disagree on line %0d, dimension %0d", lines, d));
      end
    end

    group_count = -1;
    foreach (group_settings[g]) if (group_settings[g] == settings) group_count = g;
    if (group_count < 0) begin
      group_settings.push_back(settings);
      group_count = group_settings.size() - 1;
    end
    vector_group.push_back(group_count);
    vector_samples.push_back(vector_sample);
    vector_posteriors.push_back(vector_posterior);
  end
  $fclose(file);
  if (lines == 0) fail("no vectors in tests/cases/arith_vectors.hex");
  $display("arith: %0d vectors in %0d settings groups", lines, group_settings.size());

  power_on();
  fec.kind = POSTERIOR_GIVEN;
  foreach (group_settings[g]) begin
    int members [$];
    foreach (vector_group[v]) if (vector_group[v] == g) members.push_back(v);
    apply_settings(group_settings[g], DEFAULT_PERMUTATION);
    wait_ring(8);

    // Member m of the group sits in beat m / 4, slice m % 4; all other positions are random
    for (int beat = 0; beat < 64; beat++) begin
      logic [511:0] beat_samples;
      logic [767:0] beat_posteriors;
      beat_samples = dmap_stimulus::random_samples();
      for (int i = 0; i < 24; i++) beat_posteriors[32*i +: 32] = $urandom;
      for (int slice = 0; slice < 4; slice++) begin
        int member;
        member = 4 * beat + slice;
        if (member < members.size()) begin
          beat_samples[128*slice +: 128] = vector_samples[members[member]];
          beat_posteriors[192*slice +: 192] = vector_posteriors[members[member]];
        end
      end
      stimulus.push(1'b1, beat == 0, beat_samples);
      fec.given.push_back(beat_posteriors);
    end
  end
  drain();
  expect_counters(0, 0, 0, 0, 0);
endtask

// Beat of the input frame in progress at a clk edge, or -1 between frames
function automatic int frame_beat_at(int at_edge);
  for (int i = west_frame_starts.size() - 1; i >= 0; i--) begin
    if (west_frame_starts[i] <= at_edge) return (at_edge - west_frame_starts[i] < 64) ? at_edge - west_frame_starts[i] : -1;
  end
  return -1;
endfunction

// A commit at every beat offset of the input frame, settings changing each time
// The ring edge that samples the COMMIT data byte is placed in each half of every
// beat of the frame. The set reaches the slices a fixed time after that edge, give
// or take the one clk edge that its phase decides, so halves make every beat certain.
task automatic test_commit();
  bit [127:0] covered;
  int iterations;
  int commit_delay;
  int base_edge;
  real base_ns;
  real period_ns;
  settings_t settings;
  power_on();
  apply_settings(dmap_stimulus::random_settings(), DEFAULT_PERMUTATION);
  streaming = 1'b1;
  wait_clk(200);

  // The clk period as simulated, which the time precision may have rounded
  base_edge = clk_edge;
  base_ns = clk_edge_ns;
  wait_clk(1000);
  period_ns = (clk_edge_ns - base_ns) / (clk_edge - base_edge);

  phase("commit/beat_offsets");
  covered = '0;
  iterations = 0;
  commit_delay = 3;
  while (covered != '1 && iterations < 320) begin
    int waited;
    int aimed;
    int landed;
    int landing_edge;
    int commits_before;
    real post_ns;
    real landing_ns;
    settings = dmap_stimulus::random_settings();
    if (iterations % 4 != 0) settings.prior = registers.staged.prior;
    ring_post(8'h41, 8'h01, settings.noise_x);
    ring_post(8'h41, 8'h02, settings.noise_y);
    for (int i = 0; i < 4; i++) begin
      if (settings.prior[8*i +: 8] != registers.staged.prior[8*i +: 8]) ring_post(8'h41, 8'(3 + i), settings.prior[8*i +: 8]);
    end
    ring_idle_until_sent();
    wait_ring(4);

    // Aim at a half beat not covered yet, counting from the last frame start with frames back to back
    waited = 0;
    do begin
      real frame_ns;
      @(posedge ring_clk);
      #0.05;
      frame_ns = clk_edge_ns - (clk_edge - west_frame_starts[$]) * period_ns;
      aimed = int'($floor(2.0 * (ring_edge_ns + commit_delay * ring_period_ns - frame_ns) / period_ns)) % 128;
      waited++;
    end while (covered[aimed] && waited < 64);

    // The frames move against the ring edges by a fraction of a beat per frame, and an idle beat or a few shift them further
    if (covered[aimed]) stimulus.push_idle(1 + iterations % 11);
    commits_before = registers.commits;
    post_ns = ring_edge_ns;
    ring_post(8'h41, 8'h09, 8'h01);
    while (registers.commits == commits_before) @(posedge ring_clk);
    #0.05;
    commit_delay = int'((registers.last_commit_ns - post_ns) / ring_period_ns);

    // Beat and half beat of the landing
    landing_edge = clk_edge - int'($ceil((clk_edge_ns - registers.last_commit_ns) / period_ns - 0.001));
    landing_ns = clk_edge_ns - (clk_edge - landing_edge) * period_ns;
    landed = frame_beat_at(landing_edge);
    if (landed >= 0) begin
      landed = 2 * landed + ((registers.last_commit_ns - landing_ns) >= 0.5 * period_ns);
      covered[landed] = 1'b1;
    end
    if (iterations < 4) begin
      $display("commit %0d: aimed at half beat %0d, landed at %0d, %0d ring edges after the post", iterations, aimed, landed,
               commit_delay);
    end
    iterations++;
    wait_ring(12);
    begin
      logic [7:0] status;
      int tries;
      tries = 0;
      do begin
        ring_read(8'h09, status);
        tries++;
      end while (status[0] && tries < 20);
    end
  end
  begin
    int beats;
    beats = 0;
    for (int b = 0; b < 64; b++) beats += covered[2*b] || covered[2*b + 1];
    $display("commit: %0d commits cover %0d of 64 beat offsets, %0d of 128 half beats", iterations, beats, $countones(covered));
    if (beats != 64) fail($sformatf("commits covered only %0d beat offsets", beats));
    if (covered != '1) fail($sformatf("commits covered only %0d of 128 half beats", $countones(covered)));
  end
  drain();
  expect_counters(0, 0, 0, 0, 0);

  phase("commit/second_commit");
  // A second COMMIT of the same set 40 ns after the first, while the first transfer is busy.
  // Frame X starts at once and frame Y, of eight beats, at one clk edge of 60 to 84 ns
  // after the first data byte. Y must run on the new set even while the second
  // transfer's apply reaches the slices.
  for (int step = 0; step < 36; step++) begin
    int commits_before;
    int lead;
    real commit_ns;
    stage_settings(fresh_settings(registers.committed), DEFAULT_PERMUTATION);
    commits_before = registers.commits;
    ring_post(8'h41, 8'h09, 8'h01);
    tx_valid.push_back(1'b0);
    tx_data.push_back(8'h00);
    ring_post(8'h41, 8'h09, 8'h01);
    while (registers.commits == commits_before) @(posedge clk);
    #0.05;
    commit_ns = registers.last_commit_ns;

    // Entry k of the stimulus is sampled at clk edge clk_edge + 1 + k
    lead = int'($ceil((commit_ns + COMMIT_LANDING_NS - clk_edge_ns) / period_ns - 0.001)) - 1 + step;
    if (stimulus.size() != 0 || lead < 65) fail($sformatf("testbench: frame Y cannot start %0d edges after the COMMIT", lead));
    stimulus.push_frame(64, 0);
    stimulus.push_idle(lead - 64);
    stimulus.push_frame(8, 0);
    wait_ring(12);
  end
  drain();
  expect_counters(0, 0, 0, 0, 0);
endtask

// Posteriors that echo the block's own LLRs, and saturated decisions
task automatic test_fec_echo();
  settings_t settings;
  settings = dmap_stimulus::random_settings();
  power_on();
  apply_settings(settings, '{stride: 6'd3, offset: 6'd5});
  wait_clk(100);
  for (int f = 0; f < 12; f++) fec.kind_sequence.push_back((f % 3 == 2) ? POSTERIOR_DECIDED : POSTERIOR_ECHO);
  for (int f = 0; f < 12; f++) stimulus.push_frame(64, 0);
  drain();
  expect_counters(0, 0, 0, 0, 0);
endtask

// Zero overruns at full rate, then exactly one forced by a late pair
task automatic test_overrun();
  power_on();
  apply_settings(dmap_stimulus::random_settings(), '{stride: 6'd5, offset: 6'd1});
  wait_clk(100);
  for (int f = 0; f < 24; f++) fec.lateness.push_back(0);
  fec.lateness.push_back(22);
  fec.lateness.push_back(22);
  for (int f = 0; f < 30; f++) stimulus.push_frame(64, 0);
  drain();
  expect_counters(0, 0, 1, 1, 0);
endtask

// Lateness at and beyond the window, short, long, gapped and slow frames
task automatic test_late();
  int late [12];
  late = '{0, 10, 22, 23, -1, -20, 22, 0, 5, 23, 0, 0};
  power_on();
  apply_settings(dmap_stimulus::random_settings(), DEFAULT_PERMUTATION);
  wait_clk(100);
  foreach (late[i]) fec.lateness.push_back(late[i]);
  for (int f = 0; f < 7; f++) fec.beat_counts.push_back(64);
  fec.beat_counts.push_back(40);
  fec.beat_counts.push_back(70);
  foreach (late[i]) begin
    stimulus.push_frame(64, 0);
    stimulus.push_idle(40);
  end
  drain();
  expect_counters(4, 4, 0, 1, 0);

  // Gaps in both directions, then short and long input frames
  fec.gap_percent = 10;
  for (int f = 0; f < 4; f++) begin
    stimulus.push_frame(64, 15);
    stimulus.push_idle(30);
  end
  drain();
  fec.gap_percent = 0;
  stimulus.push_frame(30, 0);
  stimulus.push_frame(64, 0);
  stimulus.push_frame(64, 0);
  for (int b = 0; b < 6; b++) stimulus.push(1'b1, 1'b0, dmap_stimulus::random_samples());
  stimulus.push_idle(20);
  stimulus.push_frame(64, 0);
  drain();
  expect_counters(4, 4, 0, 1, 0);

  send_slow_frames();
  expect_counters(4, 4, 0, 7, 0);
endtask

// Posterior frames on both sides of the deadline at due + 85 for their last beat.
// The six whose lateness and gaps add up to more than 22 cycles are abandoned as short.
task automatic send_slow_frames();
  int late [8];
  int gaps [8];
  int full_late [7];
  int full_gaps [7];

  // Frames far apart, each side of the limit
  late = '{0, 0, 22, 22, 10, 10, 3, 0};
  gaps = '{22, 23, 0, 1, 12, 13, 40, 0};
  foreach (late[i]) begin
    fec.lateness.push_back(late[i]);
    fec.gap_counts.push_back(gaps[i]);
    stimulus.push_frame(64, 0);
    stimulus.push_idle(60);
  end
  drain();

  // Full input rate, where the deadline of a slow frame meets the next frame start 22 cycles late
  full_late = '{0, 0, 5, 22, 22, 22, 22};
  full_gaps = '{0, 0, 18, 0, 1, 0, 0};
  foreach (full_late[i]) begin
    fec.lateness.push_back(full_late[i]);
    fec.gap_counts.push_back(full_gaps[i]);
    stimulus.push_frame(64, 0);
  end
  drain();
endtask

task automatic test_slow();
  power_on();
  apply_settings(dmap_stimulus::random_settings(), '{stride: 6'd11, offset: 6'd7});
  wait_clk(100);
  send_slow_frames();
  expect_counters(0, 0, 0, 6, 0);
endtask

// Ring protocol, register map, latches and sensor
task automatic test_ring();
  logic [7:0] data;
  logic [7:0] reply [$];
  int value;
  logic [7:0] defaults [11];
  logic [7:0] patterns [4];
  logic [7:0] unused [8];
  logic [7:0] high_registers [8];
  bit fragment_valid [19];
  logic [7:0] fragment_data [19];
  defaults = '{8'hd7, 8'h20, 8'h20, 8'h00, 8'h00, 8'h00, 8'h00, 8'h01, 8'h00, 8'h02, 8'h00};
  patterns = '{8'h00, 8'hff, 8'ha5, 8'h5a};
  unused = '{8'h0f, 8'h1e, 8'h1f, 8'h20, 8'h40, 8'h7f, 8'h80, 8'hff};
  high_registers = '{8'h0c, 8'h0e, 8'h11, 8'h13, 8'h15, 8'h17, 8'h19, 8'h1b};
  fragment_valid = '{1, 0, 1, 1, 0, 1, 1, 1, 1, 0, 1, 1, 1, 1, 1, 1, 0, 0, 0};
  fragment_data = '{8'h00, 8'h00, 8'h00, 8'h01, 8'h00, 8'h40, 8'h01, 8'h11, 8'h99, 8'h00, 8'h40, 8'h02, 8'h12, 8'h98, 8'h97,
                    8'h96, 8'h00, 8'h00, 8'h00};
  power_on();
  wait_ring(80);

  for (int a = 0; a <= 10; a++) begin
    ring_read(8'(a), data);
    expect_value($sformatf("reset value of 0x%02h", a), data, defaults[a]);
  end
  ring_read(8'h1c, data);
  expect_value("PERM_APPLIED after reset", data, 1);
  ring_read(8'h1d, data);
  expect_value("OFFSET_APPLIED after reset", data, 0);

  // Every HI register read before its LO returns its latch's reset value, 0
  foreach (high_registers[i]) begin
    ring_read(high_registers[i], data);
    expect_value($sformatf("latch of 0x%02h after reset, before any LO read", high_registers[i]), data, 8'h00);
  end

  // Hop counts: 0 the node before, 2 the node after, 3 and up nobody
  ring_transaction(8'h40, 8'h33, 8'h5a, reply);
  if (reply.size() == 3) expect_value("hop 0 write command", reply[0], 8'hc0);
  ring_transaction(8'h00, 8'h33, 8'h00, reply);
  if (reply.size() == 3) expect_value("hop 0 read data", reply[2], 8'h5a);
  ring_transaction(8'h42, 8'h44, 8'ha5, reply);
  if (reply.size() == 3) expect_value("hop 2 write command", reply[0], 8'hc0);
  ring_transaction(8'h02, 8'h44, 8'h00, reply);
  if (reply.size() == 3) expect_value("hop 2 read data", reply[2], 8'ha5);
  ring_transaction(8'h03, 8'h00, 8'h11, reply);
  if (reply.size() == 3) begin
    expect_value("hop 3 command", reply[0], 8'h00);
    expect_value("hop 3 data", reply[2], 8'h11);
  end
  ring_transaction(8'h7f, 8'h01, 8'h22, reply);
  if (reply.size() == 3) expect_value("hop 63 command", reply[0], 8'h7c);
  ring_transaction(8'hc1, 8'h01, 8'h77, reply);
  if (reply.size() == 3) expect_value("done packet command", reply[0], 8'hc1);
  ring_read(8'h01, data);
  expect_value("NOISE_X after packets not meant for it", data, 8'h20);

  // Read and write registers
  foreach (patterns[p]) begin
    logic [7:0] pattern;
    pattern = patterns[p];
    for (int a = 1; a <= 8; a++) ring_write(8'(a), pattern);
    for (int a = 1; a <= 6; a++) begin
      ring_read(8'(a), data);
      expect_value($sformatf("register 0x%02h", a), data, pattern);
    end
    ring_read(8'h07, data);
    expect_value("PERM_STRIDE", data, {2'b00, pattern[5:1], 1'b1});
    ring_read(8'h08, data);
    expect_value("PERM_OFFSET", data, {2'b00, pattern[5:0]});
  end
  ring_write(8'h00, 8'h00);
  ring_write(8'h0b, 8'hff);
  ring_write(8'h10, 8'hff);
  ring_write(8'h1c, 8'h3f);
  ring_write(8'h0f, 8'h55);
  ring_write(8'h1e, 8'h55);
  ring_read(8'h00, data);
  expect_value("ID after a write", data, 8'hd7);
  ring_read(8'h1c, data);
  expect_value("PERM_APPLIED after a write", data, 8'h01);
  foreach (unused[i]) begin
    ring_read(unused[i], data);
    expect_value($sformatf("unused address 0x%02h", unused[i]), data, 8'h00);
  end

  // Fragments straight into the block: one byte, two bytes, four and six bytes
  direct_ring = 1'b1;
  wait_ring(4);
  foreach (fragment_valid[i]) begin
    tx_valid.push_back(fragment_valid[i]);
    tx_data.push_back(fragment_data[i]);
  end
  ring_idle_until_sent();
  wait_ring(4);
  direct_ring = 1'b0;
  ring_read_pair(8'h1a, value);
  expect_value("CNT_FRAGMENT", value, 4);
  ring_read(8'h01, data);
  expect_value("NOISE_X written by an over-long run", data, 8'h11);
  ring_read(8'h02, data);
  expect_value("NOISE_Y written by an over-long run", data, 8'h12);

  // Sensor codes, and the latch across a byte boundary
  sensor_stim_pkg::temperature = 10'h155;
  sensor_stim_pkg::supply = 10'h2aa;
  ring_write(8'h0a, 8'h03);
  wait_ring(20);
  ring_read(8'h0a, data);
  expect_value("SENSOR_CTRL", data, 8'h01);
  ring_read_pair(8'h0b, value);
  expect_value("temperature code", value, 10'h155);
  ring_read_pair(8'h0d, value);
  expect_value("supply code", value, 10'h2aa);
  sensor_stim_pkg::temperature = 10'd255;
  ring_write(8'h0a, 8'h03);
  wait_ring(20);
  ring_read(8'h0b, data);
  expect_value("TEMP_LO at 255", data, 8'hff);
  sensor_stim_pkg::temperature = 10'd256;
  ring_write(8'h0a, 8'h03);
  wait_ring(20);
  ring_read(8'h0c, data);
  expect_value("TEMP_HI from the latch taken at 255", data, 8'h00);
  ring_read_pair(8'h0b, value);
  expect_value("temperature code 256", value, 256);
  ring_write(8'h0a, 8'h00);
  wait_ring(20);
  ring_read_pair(8'h0b, value);
  expect_value("temperature code while disabled", value, 0);

  // Counter latch across a byte boundary: 255 stray frame starts, then one more
  for (int i = 0; i < 255; i++) fec.inject(clk_edge + 10 + i, 1'b1);
  wait_ring(80);
  ring_read(8'h10, data);
  expect_value("CNT_UNMATCHED_LO at 255", data, 8'hff);
  fec.inject(clk_edge + 10, 1'b1);
  wait_ring(80);
  ring_read(8'h11, data);
  expect_value("CNT_UNMATCHED_HI from the latch taken at 255", data, 8'h00);
  ring_read_pair(8'h10, value);
  expect_value("CNT_UNMATCHED at 256", value, 256);

  // The same for CNT_MISSED, with input frames that the FEC never answers
  fec.holding = 1'b1;
  for (int f = 0; f < 255; f++) stimulus.push_frame(64, 0);
  drain();
  wait_ring(80);
  ring_read(8'h12, data);
  expect_value("CNT_MISSED_LO at 255", data, 8'hff);
  stimulus.push_frame(64, 0);
  drain();
  wait_ring(80);
  ring_read(8'h13, data);
  expect_value("CNT_MISSED_HI from the latch taken at 255", data, 8'h00);
  ring_read(8'h11, data);
  expect_value("CNT_UNMATCHED_HI read again, from its own latch", data, 8'h01);
  ring_read_pair(8'h12, value);
  expect_value("CNT_MISSED at 256", value, 256);
  fec.held.delete();
  fec.holding = 1'b0;

  // A ring reset alone returns the latches to 0; both of these held 0x01
  ring_reset_assert();
  ring_reset_hold();
  wait_ring(8);
  ring_read(8'h11, data);
  expect_value("CNT_UNMATCHED_HI after a ring reset, before any LO read", data, 8'h00);
  ring_read(8'h13, data);
  expect_value("CNT_MISSED_HI after a ring reset, before any LO read", data, 8'h00);
endtask

// Ring reset alone, at each byte position of a packet, with traffic running
task automatic test_ring_reset();
  settings_t settings;
  logic [7:0] data;
  int value;
  int fall_edge;
  real offset_ns;
  settings = dmap_stimulus::random_settings();
  power_on();
  apply_settings(settings, '{stride: 6'd3, offset: 6'd2});
  wait_clk(100);
  streaming = 1'b1;
  for (int position = 0; position < 6; position++) begin
    ring_write(8'h01, 8'h40 + 8'(position));
    wait_ring(4);

    // Byte 0 of this packet is sampled by the block one ring at_edge after it is queued
    @(posedge ring_clk);
    #0.01;
    ring_post(8'h41, 8'h02, 8'h60 + 8'(position));
    fall_edge = ring_edge + 1 + position;
    while (ring_edge < fall_edge) begin
      @(posedge ring_clk);
      #0.01;
    end
    offset_ns = 1.0 + 0.001 * $urandom_range(0, 5000);
    #(offset_ns - 0.01);
    ring_reset_assert();
    while (ring_edge < fall_edge + 8) begin
      @(posedge ring_clk);
      #0.01;
    end
    tx_valid.delete();
    tx_data.delete();

    // A packet in the first ring cycle after the reset ends is discarded whole
    ring_post(8'h41, 8'h01, 8'h99);
    #(offset_ns - 0.01);
    ring_reset_release();
    ring_idle_until_sent();
    wait_ring(8);
    ring_read(8'h01, data);
    expect_value("NOISE_X after a packet that met the end of a ring reset", data, 8'h20);
    ring_read(8'h02, data);
    expect_value("NOISE_Y after a ring reset", data, 8'h20);
    ring_read(8'h07, data);
    expect_value("PERM_STRIDE after a ring reset", data, 8'h01);
    ring_read(8'h09, data);
    expect_value("COMMIT status after a ring reset", data, 8'h02);
    ring_read_pair(8'h1a, value);
    expect_value("CNT_FRAGMENT after a ring reset", value, 0);
  end
  wait_clk(300);

  // The committed defaults reach the datapath only with a commit
  commit();
  wait_clk(600);
  drain();
  expect_counters(0, 0, 0, 0, 0);
endtask

// clk reset alone: mid-traffic, with the recompute pipeline busy, and the reload
task automatic test_clk_reset();
  settings_t settings;
  permutation_t permutation;
  int held;
  logic [7:0] data;
  settings = dmap_stimulus::random_settings();
  permutation = '{stride: 6'd7, offset: 6'd11};
  power_on();
  apply_settings(settings, permutation);
  wait_clk(100);

  // Reset in mid-traffic, with frames sent before it still coming back from the FEC
  phase("clk_reset/mid_traffic");
  streaming = 1'b1;
  while (fec.frames.size() < 5) @(posedge clk);
  fec.holding = 1'b1;
  while (fec.held.size() < 2) @(posedge clk);
  while (!recompute_busy(20)) @(posedge clk);
  clk_reset_assert();
  streaming = 1'b1;
  repeat (RESET_CLK_EDGES - 5) @(posedge clk);
  clk_reset_prepare();
  stimulus.push_frame(64, 0);
  repeat (5) @(posedge clk);
  clk_reset_release();
  wait_open();
  fec.holding = 1'b0;
  held = fec.send_held(clk_edge + 20);
  $display("clk_reset: %0d frames sent before the reset come back after it", held);
  if (held == 0) fail("testbench: no frame was held back over the reset");
  for (int f = 0; f < 3; f++) stimulus.push_frame(64, 0);
  drain();
  expect_counters(held, 0, 0, 0, 0);
  ring_read(8'h1c, data);
  expect_value("PERM_APPLIED after the reload", data, permutation.stride);
  ring_read(8'h1d, data);
  expect_value("OFFSET_APPLIED after the reload", data, permutation.offset);
  ring_read(8'h09, data);
  expect_value("COMMIT status after the reload", data, 8'h02);

  // Reset while the gated recompute pipeline holds beats and the input is quiet
  phase("clk_reset/quiet");
  for (int f = 0; f < 3; f++) stimulus.push_frame(64, 0);
  while (!recompute_busy(64)) @(posedge clk);
  wait_clk(20);
  clk_reset();
  stimulus.push(1'b1, 1'b0, dmap_stimulus::random_samples());
  wait_open();

  // Beats before the first frame start, then frames
  phase("clk_reset/beats_before_frame");
  for (int b = 0; b < 4; b++) stimulus.push(1'b1, 1'b0, dmap_stimulus::random_samples());
  stimulus.push_idle(3);
  for (int f = 0; f < 3; f++) stimulus.push_frame(64, 0);
  drain();
  expect_counters(0, 0, 0, 0, 0);

  // COMMITs written while rst_n is held low, one and then two of them, with set A in force
  // before the reset. The ports must open on the newest committed set, its permutation
  // included, for frames back to back from the opening.
  for (int commits = 1; commits <= 2; commits++) begin
    settings_t in_force;
    permutation_t newest;
    phase($sformatf("clk_reset/commits_in_reset_%0d", commits));
    in_force = dmap_stimulus::random_settings();
    apply_settings(in_force, DEFAULT_PERMUTATION);
    wait_clk(100);
    streaming = 1'b1;
    wait_clk(300);
    clk_reset_long = 1'b1;
    clk_reset_assert();
    repeat (20) @(posedge clk);
    clk_reset_prepare();
    for (int c = 0; c < commits; c++) begin
      int commits_before;
      newest = (c == 0) ? '{stride: 6'd37, offset: 6'd11} : '{stride: 6'd21, offset: 6'd50};
      stage_settings(fresh_settings(registers.committed), newest);
      commits_before = registers.commits;
      ring_post(8'h41, 8'h09, 8'h01);
      while (registers.commits == commits_before) @(posedge ring_clk);
    end
    wait_ring(2);
    for (int f = 0; f < 4; f++) stimulus.push_frame(64, 0);
    for (int f = 0; f < 8; f++) stimulus.push_frame(8, 0);
    for (int f = 0; f < 2; f++) stimulus.push_frame(64, 0);
    repeat (5) @(posedge clk);
    clk_reset_release();
    wait_open();
    clk_reset_long = 1'b0;
    drain();
    expect_counters(0, 0, 0, 0, 0);
    ring_read(8'h1c, data);
    expect_value($sformatf("PERM_APPLIED after %0d COMMITs in a clk reset", commits), data, newest.stride);
    ring_read(8'h1d, data);
    expect_value($sformatf("OFFSET_APPLIED after %0d COMMITs in a clk reset", commits), data, newest.offset);
  end

  // Test mode, in which the pins reset the registers directly. The block must run on with
  // both pins high, and a clk reset through the pin must still clear the counts.
  phase("clk_reset/test_mode");
  test_mode = 1'b1;
  wait_clk(20);
  for (int f = 0; f < 3; f++) stimulus.push_frame(64, 0);
  drain();
  fec.inject(clk_edge + 10, 1'b1);
  wait_clk(20);
  expect_counters(1, 0, 0, 0, 0);
  clk_reset();
  wait_open();
  for (int f = 0; f < 3; f++) stimulus.push_frame(64, 0);
  drain();
  expect_counters(0, 0, 0, 0, 0);
  ring_read(8'h1c, data);
  expect_value("PERM_APPLIED after a reset in test mode", data, registers.committed_permutation.stride);
  test_mode = 1'b0;
  wait_clk(20);
endtask

// Both resets together at the minimum length, from a random start and during transfers
task automatic test_both_resets();
  settings_t settings;
  logic [7:0] data;
  power_on();
  for (int cycle = 0; cycle < 12; cycle++) begin
    int commits_before;
    settings = dmap_stimulus::random_settings();
    streaming = 1'b1;
    ring_post(8'h41, 8'h01, settings.noise_x);
    ring_post(8'h41, 8'h02, settings.noise_y);
    ring_post(8'h41, 8'h07, 8'h05);
    commits_before = registers.commits;
    ring_post(8'h41, 8'h09, 8'h01);
    while (registers.commits == commits_before) @(posedge ring_clk);
    wait_ring(cycle);
    #(0.001 * $urandom_range(0, 7900));
    both_resets();
    wait_open();
    wait_ring(8);
    ring_read(8'h01, data);
    expect_value("NOISE_X after both resets", data, 8'h20);
    ring_read(8'h09, data);
    expect_value("COMMIT status after both resets", data, 8'h02);
    for (int b = 0; b < 3; b++) stimulus.push(1'b1, 1'b0, dmap_stimulus::random_samples());
    stimulus.push_frame(64, 0);
    drain();
    settings = dmap_stimulus::random_settings();
    apply_settings(settings, '{stride: 6'd9, offset: 6'd4});
    wait_clk(100);
    ring_read(8'h1c, data);
    expect_value("PERM_APPLIED after a commit", data, 8'h09);
    stimulus.push_frame(64, 0);
    drain();
  end
  expect_counters(0, 0, 0, 0, 0);
endtask

// Permutation applied in a pause, and held pending through traffic
task automatic test_perm();
  settings_t settings;
  logic [7:0] data;
  permutation_t first [2];
  permutation_t second [2];

  // Over the two rounds each offset bit, and each stride bit above bit 0, is applied both set
  // and clear while a commit lands in traffic. Such a commit must leave the applied pair alone.
  first = '{'{stride: 6'd5, offset: 6'd13}, '{stride: 6'd59, offset: 6'd50}};
  second = '{'{stride: 6'd7, offset: 6'd3}, '{stride: 6'd37, offset: 6'd44}};
  settings = dmap_stimulus::random_settings();
  power_on();
  for (int f = 0; f < 3; f++) stimulus.push_frame(64, 0);
  drain();

  foreach (first[round]) begin
    apply_settings(settings, first[round]);
    wait_ring(40);
    ring_read(8'h1c, data);
    expect_value("PERM_APPLIED after a commit in a pause", data, first[round].stride);
    ring_read(8'h1d, data);
    expect_value("OFFSET_APPLIED after a commit in a pause", data, first[round].offset);

    streaming = 1'b1;
    wait_clk(400);
    settings = dmap_stimulus::random_settings();
    apply_settings(settings, second[round]);
    wait_ring(40);
    ring_read(8'h1c, data);
    expect_value("PERM_APPLIED while traffic runs", data, first[round].stride);
    ring_read(8'h1d, data);
    expect_value("OFFSET_APPLIED while traffic runs", data, first[round].offset);
    wait_clk(300);
    drain();
    wait_ring(40);
    ring_read(8'h1c, data);
    expect_value("PERM_APPLIED after the pause", data, second[round].stride);
    ring_read(8'h1d, data);
    expect_value("OFFSET_APPLIED after the pause", data, second[round].offset);
    for (int f = 0; f < 4; f++) stimulus.push_frame(64, 0);
    drain();
  end
  expect_counters(0, 0, 0, 0, 0);
endtask

// Short input frames between complete ones. A frame start moves to the next window slot only
// after a frame of 64 beats, so a complete frame keeps its samples and noise scales until four
// complete frames have followed, and no recompute read meets a write.
task automatic test_window();
  int lead [2];
  settings_t first;
  settings_t later;
  power_on();

  // Beats before the first frame start after power-up use the committed reset values
  phase("window/power_up_beats");
  for (int b = 0; b < 4; b++) stimulus.push(1'b1, 1'b0, dmap_stimulus::random_samples());
  wait_clk(40);
  apply_settings(dmap_stimulus::random_settings(), DEFAULT_PERMUTATION);
  wait_clk(100);

  // Frame f, three one-beat frames and frame f+4, all back to back
  phase("window/short_frames");
  stimulus.push_frame(64, 0);
  for (int short_frame = 0; short_frame < 3; short_frame++) stimulus.push_frame(1, 0);
  stimulus.push_frame(64, 0);
  drain();

  // Runs of one to three short frames, then a frame from f's k64 + lead, where a slot
  // advanced at every start would put it into f's slot while f is read
  phase("window/short_runs");
  lead = '{169, 164};
  for (int shorts = 1; shorts <= 3; shorts++) begin
    foreach (lead[i]) begin
      stimulus.push_frame(64, 0);
      for (int short_frame = 0; short_frame < shorts; short_frame++) stimulus.push_frame(1, 0);
      stimulus.push_idle(lead[i] - shorts - 1);
      stimulus.push_frame(64, 0);
      drain();
    end
  end

  // Noise scales of the slot. Frame f runs on s_code 10 and 12, spread over 256 edges so
  // that a COMMIT lands while it is sent. Frame f+4 starts at the edge of f's last
  // posterior beat and pauses for 80 edges after its first beat.
  phase("window/slot_scales");
  first = dmap_stimulus::random_settings();
  first.noise_x = 8'd10;
  first.noise_y = 8'd12;
  later = dmap_stimulus::random_settings();
  later.noise_x = 8'd100;
  later.noise_y = 8'd200;
  apply_settings(first, DEFAULT_PERMUTATION);
  stage_settings(later, DEFAULT_PERMUTATION);
  wait_clk(100);
  for (int b = 0; b < 64; b++) begin
    stimulus.push(1'b1, b == 0, dmap_stimulus::random_samples());
    if (b < 63) stimulus.push_idle(3);
  end
  for (int short_frame = 0; short_frame < 3; short_frame++) stimulus.push_frame(1, 0);
  stimulus.push_idle(DUE_DELAY + 63 - 4);
  stimulus.push(1'b1, 1'b1, dmap_stimulus::random_samples());
  stimulus.push_idle(80);
  for (int b = 1; b < 64; b++) stimulus.push(1'b1, 1'b0, dmap_stimulus::random_samples());
  while (predictor.current_beats() == 0 || predictor.current_beats() > 8) @(posedge clk);
  begin
    int commits_before;
    commits_before = registers.commits;
    ring_post(8'h41, 8'h09, 8'h01);
    while (registers.commits == commits_before) @(posedge ring_clk);
    #0.05;
    if (predictor.current.beats > 40) fail("testbench: the COMMIT did not land while frame f was sent");
  end
  drain();
  expect_counters(0, 0, 0, 0, 0);
endtask

// Resets aimed at the crossings
typedef enum int {RESET_CLK, RESET_RING, RESET_BOTH} reset_kind_t;

localparam int COMMIT_LEAD_EDGES = 4;
localparam int COMMIT_TAIL_EDGES = 12;

function automatic string reset_kind_name(reset_kind_t kind);
  case (kind)
    RESET_CLK: return "clk reset";
    RESET_RING: return "ring reset";
    default: return "both resets";
  endcase
endfunction

// Called just after a clk edge. The pin falls 0.1 ns later, so the next clk edge is the first to see it.
task automatic aimed_reset(reset_kind_t kind);
  case (kind)
    RESET_CLK: clk_reset();
    RESET_RING: begin
      #0.1;
      ring_reset_assert();
      ring_reset_hold();
    end
    default: both_resets();
  endcase
endtask

function automatic settings_t fresh_settings(settings_t avoid);
  settings_t value;
  bit same;
  do begin
    value = dmap_stimulus::random_settings();
    same = value.noise_x == avoid.noise_x || value.noise_y == avoid.noise_y;
    for (int i = 0; i < 4; i++) same = same || value.prior[8*i +: 8] == avoid.prior[8*i +: 8];
  end while (same);
  return value;
endfunction

// Never the reset value, so that a set reloaded from reset cannot pass for it
function automatic permutation_t fresh_permutation(permutation_t avoid);
  permutation_t value;
  do begin
    value.stride = 6'(2 * $urandom_range(1, 31) + 1);
    value.offset = 6'($urandom_range(1, 63));
  end while (value.stride == avoid.stride || value.offset == avoid.offset);
  return value;
endfunction

task automatic read_permutation(output permutation_t value);
  logic [7:0] data;
  ring_read(8'h1c, data);
  value.stride = data[5:0];
  ring_read(8'h1d, data);
  value.offset = data[5:0];
endtask

// Posted just after a ring edge behind a few idle cycles, so that the data byte is sampled a
// fixed number of ring edges later and a reset can be aimed at the ring cycles before it
task automatic post_aimed(logic [7:0] command, logic [7:0] address, logic [7:0] data, output real post_ns);
  @(posedge ring_clk);
  #0.01;
  post_ns = ring_edge_ns;
  for (int i = 0; i < COMMIT_LEAD_EDGES; i++) begin
    tx_valid.push_back(1'b0);
    tx_data.push_back(8'h00);
  end
  ring_post(command, address, data);
endtask

task automatic post_commit(output real post_ns);
  post_aimed(8'h41, 8'h09, 8'h01, post_ns);
endtask

// Each reset in every clk cycle of a configuration transfer, from four ring edges before the COMMIT
// data byte, which a ring reset may still let through, to twelve after it, when the transfer is idle
task automatic test_config_reset();
  reset_kind_t kinds [3];
  settings_t old_settings;
  settings_t new_settings;
  permutation_t old_permutation;
  permutation_t new_permutation;
  permutation_t read_back;
  real post_ns;
  real commit_ns;
  real aim_error_ns;
  int commit_delay;
  int span;
  int runs [3];
  int landed;
  int dropped;

  kinds = '{RESET_CLK, RESET_RING, RESET_BOTH};
  power_on();
  old_settings = DEFAULT_SETTINGS;
  old_permutation = DEFAULT_PERMUTATION;

  // Where the data byte lands. Two reads of COMMIT follow, one right behind it that must find
  // the transfer busy and one aimed at the end of the sweep that must find it idle.
  new_settings = fresh_settings(old_settings);
  new_permutation = fresh_permutation(old_permutation);
  stage_settings(new_settings, new_permutation);
  rx_packets.delete();
  begin
    int commits_before;
    commits_before = registers.commits;
    post_commit(post_ns);
    ring_post(8'h01, 8'h09, 8'h5a);
    while (registers.commits == commits_before) @(posedge ring_clk);
  end
  commit_ns = registers.last_commit_ns;
  commit_delay = int'((commit_ns - post_ns) / ring_period_ns);
  while ($realtime < commit_ns + (COMMIT_TAIL_EDGES - commit_delay - 1) * ring_period_ns - 0.005) @(posedge ring_clk);
  post_aimed(8'h01, 8'h09, 8'h5a, post_ns);
  aim_error_ns = post_ns + commit_delay * ring_period_ns - (commit_ns + COMMIT_TAIL_EDGES * ring_period_ns);
  if (aim_error_ns > 0.001 || aim_error_ns < -0.001) fail("testbench: COMMIT read not aimed at the end of the sweep");
  begin
    logic [7:0] status [$];
    for (int waited = 0; waited < 40 && status.size() < 2; waited++) begin
      @(posedge ring_clk);
      status.delete();
      foreach (rx_packets[i]) begin
        if (rx_packets[i].size() == 3 && rx_packets[i][0] == 8'h80 && rx_packets[i][1] == 8'h09) status.push_back(rx_packets[i][2]);
      end
    end
    if (status.size() < 2) begin
      fail("testbench: the reads of COMMIT did not come back");
    end else begin
      if (!status[0][0]) fail("testbench: COMMIT not busy four ring edges after its data byte");
      if (status[1][0]) fail($sformatf("testbench: COMMIT still busy %0d ring edges after its data byte", COMMIT_TAIL_EDGES));
    end
  end
  span = int'($ceil((COMMIT_LEAD_EDGES + COMMIT_TAIL_EDGES) * ring_period_ns / clk_period_ns));
  $display("config_reset: data byte sampled %0d ring edges after the post, COMMIT idle %0d ring edges after it, %0d clk edges to sweep",
           commit_delay, COMMIT_TAIL_EDGES, span);
  wait_ring(20);
  stimulus.push_frame(64, 0);
  drain();
  old_settings = new_settings;
  old_permutation = new_permutation;

  landed = 0;
  dropped = 0;
  foreach (kinds[k]) begin
    runs[k] = 0;
    for (int offset = 0; offset < span; offset += sweep_step) begin
      int commits_before;
      real aim_ns;
      new_settings = fresh_settings(old_settings);
      new_permutation = fresh_permutation(old_permutation);
      stage_settings(new_settings, new_permutation);
      commits_before = registers.commits;
      post_commit(post_ns);
      repeat (commit_delay - COMMIT_LEAD_EDGES) @(posedge ring_clk);
      aim_ns = $realtime + COMMIT_LEAD_EDGES * ring_period_ns;
      repeat (offset) @(posedge clk);
      aimed_reset(kinds[k]);

      // The reference executes no packet once it sees the ring reset, which may be before the data byte
      if (registers.commits == commits_before && kinds[k] == RESET_CLK) fail("testbench: COMMIT not executed");
      if (registers.commits != commits_before && (registers.last_commit_ns < aim_ns - 0.001
          || registers.last_commit_ns > aim_ns + 0.001)) begin
        fail($sformatf("testbench: COMMIT sampled at %0.3f ns, aimed at %0.3f ns", registers.last_commit_ns, aim_ns));
      end
      runs[k]++;

      case (kinds[k])
        RESET_CLK: begin
          wait_open();
          wait_ring(80);
          read_permutation(read_back);
          if (read_back != new_permutation) begin
            fail($sformatf("clk reset %0d clk edges into a transfer: applied %0d/%0d, committed %0d/%0d", offset,
                           read_back.stride, read_back.offset, new_permutation.stride, new_permutation.offset));
          end
          old_settings = new_settings;
          old_permutation = new_permutation;
        end

        // The whole set or none of it. The applied permutation tells which, and the next frame's LLRs confirm it.
        RESET_RING: begin
          predictor.pending = 0;
          predictor.applied_change_ns = 1.0e9;
          wait_ring(100);
          read_permutation(read_back);
          if (read_back == new_permutation) begin
            landed++;
            old_settings = new_settings;
            old_permutation = new_permutation;
          end else if (read_back == old_permutation) begin
            dropped++;
          end else begin
            fail($sformatf("ring reset %0d clk edges into a transfer: applied %0d/%0d, neither %0d/%0d before nor %0d/%0d after",
                           offset, read_back.stride, read_back.offset, old_permutation.stride, old_permutation.offset,
                           new_permutation.stride, new_permutation.offset));
          end
          predictor.applied = old_permutation;
          predictor.applied_change_ns = $realtime - 1000.0;
          predictor.history.restart(old_settings);
        end

        default: begin
          wait_open();
          wait_ring(80);
          read_permutation(read_back);
          if (read_back != DEFAULT_PERMUTATION) begin
            fail($sformatf("both resets %0d clk edges into a transfer: applied %0d/%0d, not the reset value", offset,
                           read_back.stride, read_back.offset));
          end
          old_settings = DEFAULT_SETTINGS;
          old_permutation = DEFAULT_PERMUTATION;
        end
      endcase

      stimulus.push_frame(64, 0);
      drain();
    end
  end

  foreach (kinds[k]) begin
    $display("config_reset: %s at %0d of %0d clk edges around the transfer", reset_kind_name(kinds[k]), runs[k], span);
  end
  $display("config_reset: after a ring reset the set landed whole %0d times and not at all %0d times", landed, dropped);
  if (sweep_step != 1) $display("config_reset: every %0d clk edges only (+sweep_step)", sweep_step);
endtask

// Each reset in every clk cycle of a status snapshot, timed from the ring side's capture of the one
// before. The counter and the applied permutation must read as before or after the reset, never a mix.
task automatic test_status_reset();
  reset_kind_t kinds [3];
  settings_t settings;
  permutation_t held_permutation;
  real shortest_ns;
  real longest_ns;
  int capture_cycles;
  int span;
  int runs [3];

  kinds = '{RESET_CLK, RESET_RING, RESET_BOTH};
  held_permutation = '{stride: 6'd63, offset: 6'd42};
  settings = dmap_stimulus::random_settings();
`ifndef DMAP_TB_PROBES
  fail("status_reset times its resets from the status crossing, which needs a build with DMAP_TB_PROBES");
  return;
`endif
  power_on();
  apply_settings(settings, held_permutation);
  wait_ring(40);

  // A stray posterior frame start in every cycle changes every snapshot, which shows the capture period
  snapshot_times.delete();
  snapshot_recording = 1'b1;
  for (int i = 0; i < 1200; i++) fec.inject(clk_edge + 10 + i, 1'b1);
  wait_clk(1230);
  snapshot_recording = 1'b0;
  shortest_ns = 1.0e9;
  longest_ns = 0.0;
  for (int i = 2; i < snapshot_times.size(); i++) begin
    if (snapshot_times[i] - snapshot_times[i - 1] < shortest_ns) shortest_ns = snapshot_times[i] - snapshot_times[i - 1];
    if (snapshot_times[i] - snapshot_times[i - 1] > longest_ns) longest_ns = snapshot_times[i] - snapshot_times[i - 1];
  end
  if (snapshot_times.size() < 6) begin
    fail($sformatf("testbench: %0d snapshot captures in 1200 cycles of changing counts", snapshot_times.size()));
    return;
  end
  span = int'($ceil(longest_ns / clk_period_ns));
  capture_cycles = int'($ceil(longest_ns / ring_period_ns));
  $display("status_reset: a capture every %0.1f to %0.1f ns, %0d clk edges to sweep", shortest_ns, longest_ns, span);

  foreach (kinds[k]) begin
    runs[k] = 0;
    for (int offset = 0; offset < span; offset += sweep_step) begin
      int changes_before;
      int old_count;
      int new_count;
      int release_edge;
      int count;
      bit seen_new;
      int marker_edge;
      permutation_t read_back;

      // Counts with both bytes set, then quiet, then one more stray frame start to mark a capture
      if (registers.committed_permutation != held_permutation || predictor.applied != held_permutation) begin
        apply_settings(settings, held_permutation);
        wait_ring(40);
      end
      if (predictor.counter[0] < 'h100) begin
        count = 'h123 - predictor.counter[0];
        for (int i = 0; i < count; i++) fec.inject(clk_edge + 10 + i, 1'b1);
        wait_clk(count + 20);
      end
      wait_ring(2 * capture_cycles + 8);
      changes_before = snapshot_changes;
      marker_edge = ring_edge;
      fec.inject(clk_edge + 4, 1'b1);
      while (snapshot_changes == changes_before && ring_edge < marker_edge + 4 * capture_cycles + 32) begin
        @(snapshot_changes or posedge ring_clk);
      end
      if (snapshot_changes == changes_before) begin
        fail($sformatf("testbench: no snapshot capture after the marker (%s, offset %0d)", reset_kind_name(kinds[k]), offset));
        continue;
      end
      old_count = predictor.counter[0];
      new_count = kinds[k] == RESET_RING ? old_count : 0;

      repeat (offset) @(posedge clk);
      aimed_reset(kinds[k]);
      release_edge = ring_edge;
      if (kinds[k] != RESET_CLK) wait_ring(8);
      runs[k]++;

      // Reads until well past the first fresh snapshot, the last of them giving the final values
      seen_new = 1'b0;
      for (int round = 0; round == 0 || ring_edge < release_edge + 110; round++) begin
        ring_read_pair(8'h10, count);
        read_permutation(read_back);
        if (count != old_count && count != new_count) begin
          fail($sformatf("%s %0d clk edges after a capture: CNT_UNMATCHED read 0x%04h, neither 0x%04h before nor 0x%04h after",
                         reset_kind_name(kinds[k]), offset, count, old_count, new_count));
        end else if (count == old_count && seen_new && old_count != new_count) begin
          fail($sformatf("%s %0d clk edges after a capture: CNT_UNMATCHED went back to 0x%04h", reset_kind_name(kinds[k]),
                         offset, count));
        end
        if (count == new_count && old_count != new_count) seen_new = 1'b1;
        if (read_back.stride != held_permutation.stride
            && (kinds[k] == RESET_RING || read_back.stride != DEFAULT_PERMUTATION.stride)) begin
          fail($sformatf("%s %0d clk edges after a capture: PERM_APPLIED read %0d", reset_kind_name(kinds[k]), offset,
                         read_back.stride));
        end
        if (read_back.offset != held_permutation.offset
            && (kinds[k] == RESET_RING || read_back.offset != DEFAULT_PERMUTATION.offset)) begin
          fail($sformatf("%s %0d clk edges after a capture: OFFSET_APPLIED read %0d", reset_kind_name(kinds[k]), offset,
                         read_back.offset));
        end
      end
      if (count != new_count) begin
        fail($sformatf("%s %0d clk edges after a capture: CNT_UNMATCHED still 0x%04h, expected 0x%04h", reset_kind_name(kinds[k]),
                       offset, count, new_count));
      end
      if (read_back != (kinds[k] == RESET_BOTH ? DEFAULT_PERMUTATION : held_permutation)) begin
        fail($sformatf("%s %0d clk edges after a capture: applied permutation still %0d/%0d", reset_kind_name(kinds[k]), offset,
                       read_back.stride, read_back.offset));
      end

      stimulus.push_frame(64, 0);
      drain();
    end
  end

  foreach (kinds[k]) begin
    $display("status_reset: %s at %0d of %0d clk edges after a capture", reset_kind_name(kinds[k]), runs[k], span);
  end
  if (sweep_step != 1) $display("status_reset: every %0d clk edges only (+sweep_step)", sweep_step);
endtask

task automatic run_test();
  case (test_name)
    "workload": test_workload();
    "arith": test_arith();
    "commit": test_commit();
    "fec_echo": test_fec_echo();
    "overrun": test_overrun();
    "late": test_late();
    "slow": test_slow();
    "ring": test_ring();
    "ring_reset": test_ring_reset();
    "clk_reset": test_clk_reset();
    "both_resets": test_both_resets();
    "perm": test_perm();
    "window": test_window();
    "config_reset": test_config_reset();
    "status_reset": test_status_reset();
    default: fail($sformatf("unknown test %s", test_name));
  endcase
endtask
