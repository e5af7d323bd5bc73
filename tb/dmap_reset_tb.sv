// Four-state reset check of the top: both resets at their minimum length from an unknown start
module dmap_reset_tb;
  timeunit 1ns;
  timeprecision 1fs;

  import dmap_pkg::*;

  localparam real CLK_PERIOD = 0.6779;
  localparam real RING_PERIOD = 8.0;
  localparam int CLK_RESET_EDGES = 95;
  localparam int RING_RESET_EDGES = 8;
  localparam int CLK_CHECK_EDGES = 300;
  localparam int RING_CHECK_EDGES = 32;

  // Clocks
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(RING_PERIOD / 2) ring_clk = ~ring_clk;

  // Idle inputs
  // Both resets are low from time 0, before the first edge of either clock,
  // so every register is still unknown when the reset starts to act.
  logic                   rst_n = 1'b0;
  logic                   ring_rst_n = 1'b0;
  logic [SYM_BITS-1:0]    sym_data = '0;
  logic                   sym_valid = 1'b0;
  logic                   sym_frame_start = 1'b0;
  logic [AMP_BITS-1:0]    post_llr = '0;
  logic                   post_valid = 1'b0;
  logic                   post_frame_start = 1'b0;
  logic [7:0]             ring_in_data = '0;
  logic                   ring_in_valid = 1'b0;
  logic                   scan_en = 1'b0;
  logic                   test_mode = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;

  // Outputs
  logic [AMP_BITS-1:0]    amp_llr;
  logic                   amp_valid;
  logic                   amp_frame_start;
  logic [SIGN_BITS-1:0]   sign_llr;
  logic                   sign_valid;
  logic                   sign_frame_start;
  logic [7:0]             ring_out_data;
  logic                   ring_out_valid;
  logic [SCAN_CHAINS-1:0] scan_out;

  dmap dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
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
    .ring_in_data    (ring_in_data),
    .ring_in_valid   (ring_in_valid),
    .ring_out_data   (ring_out_data),
    .ring_out_valid  (ring_out_valid),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // Output groups
  localparam int GROUPS = 7;
  localparam int AMP_FLAGS = 0;
  localparam int SIGN_FLAGS = 1;
  localparam int SCAN = 2;
  localparam int RING_FLAG = 3;
  localparam int AMP_DATA = 4;
  localparam int SIGN_DATA = 5;
  localparam int RING_DATA = 6;

  string group_name [GROUPS] = '{
    "amp_valid/amp_frame_start", "sign_valid/sign_frame_start", "scan_out", "ring_out_valid",
    "amp_llr", "sign_llr", "ring_out_data"
  };
  string group_clock [GROUPS] = '{"clk", "clk", "clk", "ring_clk", "clk", "clk", "ring_clk"};
  string group_valid [GROUPS] = '{"", "", "", "", "amp_valid", "sign_valid", "ring_out_valid"};

  int samples [GROUPS];
  int unknown [GROUPS];
  int first_unknown [GROUPS];
  int idle_unknown [GROUPS];
  int last_unknown_since_fall [GROUPS];

  function automatic void record(int group, bit is_unknown, int edge_number);
    samples[group]++;
    if (is_unknown) begin
      if (unknown[group] == 0) first_unknown[group] = edge_number;
      unknown[group]++;
    end
  endfunction

  function automatic void record_data(int group, logic valid, bit is_unknown, int edge_number);
    if (valid === 1'b1) begin
      record(group, is_unknown, edge_number);
    end else if (is_unknown) begin
      idle_unknown[group]++;
    end
  endfunction

  // Edge counts
  bit in_reset;
  bit checking_clk;
  bit checking_ring;
  int clk_low_edges;
  int ring_low_edges;
  int clk_edges_since_fall;
  int ring_edges_since_fall;
  int clk_edge;
  int ring_edge;
  int open_edge;

  // Monitors
  // Outputs are read at the rising edge, before that edge's updates land, so
  // edge n sees what edge n - 1 loaded. Each flag is tested on its own,
  // because Icarus gets $isunknown of a concatenation wrong.
  bit [GROUPS-1:0] clk_unknown;
  bit [GROUPS-1:0] ring_unknown;

  always @(posedge clk) begin
    clk_unknown[AMP_FLAGS] = $isunknown(amp_valid) || $isunknown(amp_frame_start);
    clk_unknown[SIGN_FLAGS] = $isunknown(sign_valid) || $isunknown(sign_frame_start);
    clk_unknown[SCAN] = $isunknown(scan_out);
    clk_unknown[AMP_DATA] = $isunknown(amp_llr);
    clk_unknown[SIGN_DATA] = $isunknown(sign_llr);

    if (rst_n === 1'b0) clk_low_edges++;
    if (in_reset || checking_clk) begin
      clk_edges_since_fall++;
      for (int group = AMP_FLAGS; group <= SCAN; group++) begin
        if (clk_unknown[group]) last_unknown_since_fall[group] = clk_edges_since_fall;
      end
    end

    if (checking_clk) begin
      clk_edge++;
      if (open_edge == 0 && dut.ports_open === 1'b1) open_edge = clk_edge;
      for (int group = AMP_FLAGS; group <= SCAN; group++) begin
        record(group, clk_unknown[group], clk_edge);
      end
      record_data(AMP_DATA, amp_valid, clk_unknown[AMP_DATA], clk_edge);
      record_data(SIGN_DATA, sign_valid, clk_unknown[SIGN_DATA], clk_edge);
    end
  end

  always @(posedge ring_clk) begin
    ring_unknown[RING_FLAG] = $isunknown(ring_out_valid);
    ring_unknown[RING_DATA] = $isunknown(ring_out_data);

    if (ring_rst_n === 1'b0) ring_low_edges++;
    if (in_reset || checking_ring) begin
      ring_edges_since_fall++;
      if (ring_unknown[RING_FLAG]) last_unknown_since_fall[RING_FLAG] = ring_edges_since_fall;
    end

    if (checking_ring) begin
      ring_edge++;
      record(RING_FLAG, ring_unknown[RING_FLAG], ring_edge);
      record_data(RING_DATA, ring_out_valid, ring_unknown[RING_DATA], ring_edge);
    end
  end

  // Report
  function automatic string padded(string text, int width);
    string result;
    result = text;
    while (result.len() < width) result = {result, " "};
    return result;
  endfunction

  function automatic bit report(int group);
    string verdict;
    string settle;
    verdict = unknown[group] == 0 ? "pass" : "FAIL";
    if (group_valid[group] == "") begin
      if (last_unknown_since_fall[group] == 0) begin
        settle = "never unknown from the reset start";
      end else begin
        settle = $sformatf("last unknown at %s edge %0d from the reset start", group_clock[group],
                           last_unknown_since_fall[group]);
      end
      if (unknown[group] == 0) begin
        $display("control %s %s  known at all %0d %s edges after release, %s",
                 padded(group_name[group], 28), verdict, samples[group], group_clock[group], settle);
      end else begin
        $display("control %s %s  unknown at %0d of %0d %s edges after release, first at edge %0d, %s",
                 padded(group_name[group], 28), verdict, unknown[group], samples[group], group_clock[group],
                 first_unknown[group], settle);
      end
    end else begin
      $display("data    %s %s  valid at %0d edges, unknown while valid at %0d, unknown while idle at %0d (allowed)",
               padded(group_name[group], 28), verdict, samples[group], unknown[group], idle_unknown[group]);
    end
    return unknown[group] == 0;
  endfunction

  // Sequence
  bit passed;

  initial begin
    in_reset = 1'b1;
    fork
      #(CLK_RESET_EDGES * CLK_PERIOD) rst_n = 1'b1;
      #(RING_RESET_EDGES * RING_PERIOD) ring_rst_n = 1'b1;
    join
    in_reset = 1'b0;
    checking_clk = 1'b1;
    checking_ring = 1'b1;

    fork
      begin
        wait (clk_edge == CLK_CHECK_EDGES);
        checking_clk = 1'b0;
      end
      begin
        wait (ring_edge == RING_CHECK_EDGES);
        checking_ring = 1'b0;
      end
    join

    passed = 1'b1;
    $display("reset   rst_n low at %0d clk edges (minimum %0d), ring_rst_n low at %0d ring_clk edges (minimum %0d)",
             clk_low_edges, CLK_RESET_EDGES, ring_low_edges, RING_RESET_EDGES);
    if (clk_low_edges != CLK_RESET_EDGES || ring_low_edges != RING_RESET_EDGES) begin
      $display("reset   lengths differ from the minimum, so this run proves nothing");
      passed = 1'b0;
    end
    if (open_edge != 0) begin
      $display("ports   west and posterior ports open from clk edge %0d after release", open_edge);
    end else begin
      $display("ports   still closed after %0d clk edges, so only the closed state was checked", CLK_CHECK_EDGES);
    end
    for (int group = 0; group < GROUPS; group++) begin
      if (!report(group)) passed = 1'b0;
    end

    if (passed) begin
      $display("RESET PASS");
    end else begin
      $display("RESET FAIL");
      $error("control outputs unknown after reset");
    end
    $finish;
  end

endmodule
