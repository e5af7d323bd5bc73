// Latency of both passes of dmap, measured at the ports and the reorder memories
`timescale 1ns/1ps

module dmap_latency_tb;

  // Settings
  int limit = 11;
  real clk_period_ns = 0.6779;
  real half_period_ns;
  real ring_period_ns = 8.0;
  int frames = 3;
  localparam int CLK_RESET_EDGES = 95;
  localparam int RING_RESET_EDGES = 8;

  // Clocks and resets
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
  logic [7:0] ring_out_data;
  logic ring_out_valid;
  logic [40:0] scan_out;

  dmap dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .sym_data        (sym_data),
    .sym_valid       (sym_valid),
    .sym_frame_start (sym_frame_start),
    .amp_llr         (amp_llr),
    .amp_valid       (amp_valid),
    .amp_frame_start (amp_frame_start),
    .sign_llr        (sign_llr),
    .sign_valid      (sign_valid),
    .sign_frame_start(sign_frame_start),
    .post_llr        (post_llr),
    .post_valid      (post_valid),
    .post_frame_start(post_frame_start),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .ring_in_data    (8'h00),
    .ring_in_valid   (1'b0),
    .ring_out_data   (ring_out_data),
    .ring_out_valid  (ring_out_valid),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         ('0),
    .scan_out        (scan_out)
  );

  // Edge numbering
  // Drivers at the falling edge see the number of the rising edge that will
  // sample them. Latencies are taken from the edge times.
  int edge_number = 0;

  always @(posedge clk) edge_number <= edge_number + 1;

  // Reset lengths
  int clk_low_edges = 0;
  int ring_low_edges = 0;

  always @(posedge clk) if (rst_n === 1'b0) clk_low_edges++;
  always @(posedge ring_clk) if (ring_rst_n === 1'b0) ring_low_edges++;

  // Bookkeeping
  typedef struct {
    realtime time_ns;
    int address;
  } read_t;

  int errors = 0;
  bit measuring = 1'b0;
  realtime symbols_in [$];
  bit symbol_starts [$];
  read_t reads [3][$];
  int read_counts [3] = '{0, 0, 0};
  int amp_beats = 0;
  int sign_beats = 0;
  int sign_index = 0;
  int amp_low = 1 << 30;
  int amp_high = -1;
  int sign_low = 1 << 30;
  int sign_high = -1;
  int frame_beats = 0;
  bit in_frame = 1'b0;
  int due_edges [$];

  // Whole clk periods between two rising edges
  // Monitors read the values from before an edge, so an output seen at one
  // edge was loaded a period earlier, and one cycle comes off the count.
  function automatic int cycles(realtime early, realtime late);
    return $rtoi((late - early) / (2.0 * half_period_ns) + 0.5);
  endfunction

  task automatic fail(string text);
    $error("%s at edge %0d", text, edge_number);
    errors++;
  endtask

  // West port monitor
  // Every beat sampled while the ports are open is demapped, and the frame
  // beats are counted as the west port does to know each frame's due edge.
  always @(posedge clk) begin
    if (measuring && sym_valid) begin
      symbols_in.push_back($realtime);
      symbol_starts.push_back(sym_frame_start);
      if (sym_frame_start) begin
        in_frame = 1'b1;
        frame_beats = 1;
      end else if (in_frame) begin
        frame_beats++;
        if (frame_beats == 64) begin
          in_frame = 1'b0;
          due_edges.push_back(edge_number + 103);
        end
      end
    end
  end

  // Amplitude output monitor
  always @(posedge clk) begin
    if (measuring) begin
      if ($isunknown(amp_valid) || (amp_valid && $isunknown(amp_frame_start))) begin
        fail("amp_valid or amp_frame_start unknown");
      end else if (amp_valid) begin
        int latency;
        if (symbols_in.size() == 0) begin
          fail("amplitude beat without a symbol beat");
        end else begin
          if (amp_frame_start != symbol_starts.pop_front()) begin
            fail("amp_frame_start differs from the symbol beat's frame start");
          end
          latency = cycles(symbols_in.pop_front(), $realtime) - 1;
          amp_beats++;
          if (latency < amp_low) amp_low = latency;
          if (latency > amp_high) amp_high = latency;
        end
      end
    end
  end

  // Reorder memory probes
  // A read counts from the edge at which the macro behind the wrapper takes
  // its enable and address. The probes run on clk and ask for the column's
  // gate enable, because simulators order processes on a gated clock
  // differently. The three columns get the same requests, so column 0 is
  // measured and the other two must read at the same edges.
  `define PROBE_READS(COLUMN, INDEX, BUFFER) \
    always @(posedge clk) begin \
      if (measuring) begin \
        if ($isunknown(dut.COLUMN.BUFFER.enable) || $isunknown(dut.COLUMN.BUFFER.write_enable)) begin \
          fail(`"COLUMN.BUFFER enable unknown`"); \
        end else if (dut.COLUMN.BUFFER.enable && !dut.COLUMN.BUFFER.write_enable) begin \
          if (dut.COLUMN.u_gate.enable !== 1'b1) fail(`"COLUMN.BUFFER read with its clock gated`"); \
          reads[INDEX].push_back(read_t'{$realtime, int'(dut.COLUMN.BUFFER.addr)}); \
          read_counts[INDEX]++; \
        end \
      end \
    end

  `PROBE_READS(u_col0, 0, u_buf0)
  `PROBE_READS(u_col0, 0, u_buf1)
  `PROBE_READS(u_col1, 1, u_buf0)
  `PROBE_READS(u_col1, 1, u_buf1)
  `PROBE_READS(u_col2, 2, u_buf0)
  `PROBE_READS(u_col2, 2, u_buf1)

  `undef PROBE_READS

  // Sign output monitor
  // Beats leave in symbol order, so beat j of a frame must come from a read
  // of address j whatever the permutation was.
  always @(posedge clk) begin
    if (measuring) begin
      if ($isunknown(sign_valid) || (sign_valid && $isunknown(sign_frame_start))) begin
        fail("sign_valid or sign_frame_start unknown");
      end else if (sign_valid) begin
        read_t read;
        int latency;
        sign_index = sign_frame_start ? 0 : sign_index + 1;
        if (reads[0].size() == 0) begin
          fail("sign beat without a reorder read");
        end else begin
          read = reads[0].pop_front();
          for (int column = 1; column < 3; column++) begin
            if (reads[column].size() == 0 || cycles(read.time_ns, reads[column][0].time_ns) != 0
                || reads[column][0].address != read.address) begin
              fail($sformatf("column %0d did not read with column 0", column));
            end else begin
              void'(reads[column].pop_front());
            end
          end
          if (read.address != sign_index) begin
            fail($sformatf("sign beat %0d came from reorder address %0d", sign_index, read.address));
          end
          latency = cycles(read.time_ns, $realtime) - 1;
          sign_beats++;
          if (latency < sign_low) sign_low = latency;
          if (latency > sign_high) sign_high = latency;
        end
      end
    end
  end

  // West stimulus
  // Inputs change on the falling edge and are sampled at the next rising
  // edge. A few beats outside any frame come first, then frames of 64 valid
  // beats with gaps, 20 idle cycles apart. The sample values do not matter.
  task automatic drive_symbols(bit valid, bit frame_start);
    @(negedge clk);
    sym_valid = valid;
    sym_frame_start = frame_start;
    for (int word = 0; word < 16; word++) sym_data[32 * word +: 32] = $urandom;
  endtask

  task automatic send_frames();
    repeat (3) drive_symbols(1'b1, 1'b0);
    repeat (5) drive_symbols(1'b0, 1'b0);
    for (int frame = 0; frame < frames; frame++) begin
      for (int beat = 0; beat < 64; beat++) begin
        drive_symbols(1'b1, beat == 0);
        if ((beat * 7 + frame) % 13 == 5) repeat (1 + frame) drive_symbols(1'b0, 1'b0);
      end
      repeat (20) drive_symbols(1'b0, 1'b0);
    end
  endtask

  // Posterior return
  // Each frame comes back a few cycles after its due edge with a gap or two,
  // well inside the 22 cycles of lateness allowed.
  task automatic drive_posteriors(bit valid, bit frame_start);
    @(negedge clk);
    post_valid = valid;
    post_frame_start = frame_start;
    for (int word = 0; word < 24; word++) post_llr[32 * word +: 32] = $urandom;
  endtask

  task automatic return_frames();
    for (int frame = 0; frame < frames; frame++) begin
      int start_edge;
      wait (due_edges.size() > 0);
      start_edge = due_edges.pop_front() + 2 * frame + 1;
      while (edge_number < start_edge - 1) @(negedge clk);
      for (int beat = 0; beat < 64; beat++) begin
        drive_posteriors(1'b1, beat == 0);
        if (beat == 0 && edge_number != start_edge) fail("posterior frame start missed its edge");
        if (beat == 17 + frame) repeat (frame) drive_posteriors(1'b0, 1'b0);
      end
      drive_posteriors(1'b0, 1'b0);
    end
  endtask

  // Verdict
  task automatic report();
    int expected_sign = 64 * frames;
    string amp_text = "unmeasured";
    string sign_text = "unmeasured";
    $display("reset rst_n low at %0d clk edges, ring_rst_n low at %0d ring_clk edges", clk_low_edges, ring_low_edges);
    if (clk_low_edges != CLK_RESET_EDGES) fail($sformatf("rst_n low at %0d clk edges, not %0d", clk_low_edges, CLK_RESET_EDGES));
    if (ring_low_edges != RING_RESET_EDGES) begin
      fail($sformatf("ring_rst_n low at %0d ring_clk edges, not %0d", ring_low_edges, RING_RESET_EDGES));
    end
    if (amp_beats == 0) fail("no amplitude beat was seen");
    if (sign_beats == 0) fail("no sign beat was seen");
    if (symbols_in.size() != 0) fail($sformatf("%0d symbol beats gave no amplitude beat", symbols_in.size()));
    if (sign_beats != expected_sign) fail($sformatf("%0d sign beats seen, %0d expected", sign_beats, expected_sign));
    if (read_counts[0] != expected_sign) fail($sformatf("%0d reorder reads seen, %0d expected", read_counts[0], expected_sign));
    for (int column = 0; column < 3; column++) begin
      if (reads[column].size() != 0) fail($sformatf("column %0d has %0d reads without a sign beat", column, reads[column].size()));
    end

    $display("measured %0d amplitude beats and %0d sign beats over %0d frames", amp_beats, sign_beats, frames);
    if (amp_beats > 0) begin
      amp_text = $sformatf("%0d", amp_high);
      if (amp_low != amp_high) fail($sformatf("amplitude latency varies from %0d to %0d", amp_low, amp_high));
      if (amp_high > limit) fail($sformatf("amplitude latency %0d over the limit of %0d", amp_high, limit));
    end
    if (sign_beats > 0) begin
      sign_text = $sformatf("%0d", sign_high);
      if (sign_low != sign_high) fail($sformatf("sign latency varies from %0d to %0d", sign_low, sign_high));
      if (sign_high > limit) fail($sformatf("sign latency %0d over the limit of %0d", sign_high, limit));
    end
    $display("LATENCY amp %s", amp_text);
    $display("LATENCY sign %s", sign_text);
    if (errors == 0) begin
      $display("LATENCY PASS amp %s sign %s, limit %0d cycles", amp_text, sign_text, limit);
    end else begin
      $display("LATENCY FAIL amp %s sign %s, limit %0d cycles, %0d errors", amp_text, sign_text, limit, errors);
    end
  endtask

  initial begin
    void'($value$plusargs("limit=%d", limit));
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    void'($value$plusargs("frames=%d", frames));
    // On the 1 ps grid, so that edge times are exact multiples of the period
    half_period_ns = $rtoi(clk_period_ns * 500.0 + 0.5) / 1000.0;

    fork
      forever #(half_period_ns) clk = ~clk;
      begin
        #(ring_period_ns / 4.0);
        forever #(ring_period_ns / 2.0) ring_clk = ~ring_clk;
      end
    join_none

    // Both resets at their minimum length, each released at the falling edge
    // after the last rising edge that samples it low
    fork
      begin
        repeat (CLK_RESET_EDGES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (RING_RESET_EDGES) @(posedge ring_clk);
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
      end
    join

    // The ports open once the committed set has landed on the clk side
    while (dut.ports_open !== 1'b1 && edge_number < 2000) @(posedge clk);
    if (dut.ports_open !== 1'b1) begin
      fail("the ports never opened");
    end else begin
      repeat (8) @(negedge clk);
      measuring = 1'b1;
      // The outer fork keeps the disable away from the clock processes
      fork
        begin
          fork
            begin
              fork
                send_frames();
                return_frames();
              join
              wait (sign_beats == 64 * frames);
            end
            begin
              repeat (4000) @(posedge clk);
              fail("frames still outstanding at the time limit");
            end
          join_any
          disable fork;
        end
      join
      repeat (20) @(posedge clk);
    end

    report();
    $finish;
  end

endmodule
