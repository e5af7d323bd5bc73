// Four-state reset check of the slice: rst_n at its minimum length from an unknown start
module dmap_slice_reset_tb;
  timeunit 1ns;
  timeprecision 1fs;

  import dmap_pkg::*;

  localparam real CLK_PERIOD = 0.6779;
  localparam int RESET_EDGES = 16;
  localparam int CHECK_EDGES = 300;

  // Clock
  logic clk = 1'b0;

  always #(CLK_PERIOD / 2) clk = ~clk;

  // Idle inputs
  // The reset is low from time 0, so every register is still unknown when
  // it starts to act.
  logic                      rst_n = 1'b0;
  logic                      scan_en = 1'b0;
  logic [SLICE_CHAINS-1:0]   scan_in = '0;
  logic [SLICE_SYM_BITS-1:0] sym_data = '0;
  logic                      sym_valid = 1'b0;
  logic                      sym_frame_start = 1'b0;
  logic                      post_valid = 1'b0;
  logic                      post_frame_start = 1'b0;
  logic [1:0]                post_slot = '0;
  logic [5:0]                post_beat = '0;
  logic [SLICE_AMP_BITS-1:0] post_llr = '0;
  logic [7:0]                cfg_noise_x = '0;
  logic [7:0]                cfg_noise_y = '0;
  logic [31:0]               cfg_prior = '0;
  logic                      cfg_apply = 1'b0;

  // Outputs
  logic [SLICE_CHAINS-1:0]    scan_out;
  logic [SLICE_AMP_BITS-1:0]  amp_llr;
  logic                       amp_valid;
  logic                       amp_frame_start;
  logic [SLICE_SIGN_BITS-1:0] sign_llr;
  logic                       sign_valid;
  logic                       sign_frame_start;
  logic                       err_collision;

  dmap_slice dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .sym_data        (sym_data),
    .sym_valid       (sym_valid),
    .sym_frame_start (sym_frame_start),
    .amp_llr         (amp_llr),
    .amp_valid       (amp_valid),
    .amp_frame_start (amp_frame_start),
    .post_valid      (post_valid),
    .post_frame_start(post_frame_start),
    .post_slot       (post_slot),
    .post_beat       (post_beat),
    .post_llr        (post_llr),
    .sign_llr        (sign_llr),
    .sign_valid      (sign_valid),
    .sign_frame_start(sign_frame_start),
    .cfg_noise_x     (cfg_noise_x),
    .cfg_noise_y     (cfg_noise_y),
    .cfg_prior       (cfg_prior),
    .cfg_apply       (cfg_apply),
    .err_collision   (err_collision)
  );

  // Output groups
  localparam int GROUPS = 6;
  localparam int AMP_FLAGS = 0;
  localparam int SIGN_FLAGS = 1;
  localparam int COLLISION = 2;
  localparam int SCAN = 3;
  localparam int AMP_DATA = 4;
  localparam int SIGN_DATA = 5;

  string group_name [GROUPS] = '{
    "amp_valid/amp_frame_start", "sign_valid/sign_frame_start", "err_collision", "scan_out", "amp_llr", "sign_llr"
  };
  string group_valid [GROUPS] = '{"", "", "", "", "amp_valid", "sign_valid"};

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

  // Monitor
  // Outputs are read at the rising edge, before that edge's updates land, so
  // edge n sees what edge n - 1 loaded. Each flag is tested on its own,
  // because Icarus gets $isunknown of a concatenation wrong.
  bit in_reset;
  bit checking;
  int low_edges;
  int edges_since_fall;
  int check_edge;
  bit [GROUPS-1:0] now_unknown;

  always @(posedge clk) begin
    now_unknown[AMP_FLAGS] = $isunknown(amp_valid) || $isunknown(amp_frame_start);
    now_unknown[SIGN_FLAGS] = $isunknown(sign_valid) || $isunknown(sign_frame_start);
    now_unknown[COLLISION] = $isunknown(err_collision);
    now_unknown[SCAN] = $isunknown(scan_out);
    now_unknown[AMP_DATA] = $isunknown(amp_llr);
    now_unknown[SIGN_DATA] = $isunknown(sign_llr);

    if (rst_n === 1'b0) low_edges++;
    if (in_reset || checking) begin
      edges_since_fall++;
      for (int group = AMP_FLAGS; group <= SCAN; group++) begin
        if (now_unknown[group]) last_unknown_since_fall[group] = edges_since_fall;
      end
    end

    if (checking) begin
      check_edge++;
      for (int group = AMP_FLAGS; group <= SCAN; group++) begin
        record(group, now_unknown[group], check_edge);
      end
      record_data(AMP_DATA, amp_valid, now_unknown[AMP_DATA], check_edge);
      record_data(SIGN_DATA, sign_valid, now_unknown[SIGN_DATA], check_edge);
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
        settle = $sformatf("last unknown at clk edge %0d from the reset start", last_unknown_since_fall[group]);
      end
      if (unknown[group] == 0) begin
        $display("control %s %s  known at all %0d clk edges after release, %s",
                 padded(group_name[group], 28), verdict, samples[group], settle);
      end else begin
        $display("control %s %s  unknown at %0d of %0d clk edges after release, first at edge %0d, %s",
                 padded(group_name[group], 28), verdict, unknown[group], samples[group], first_unknown[group], settle);
      end
    end else begin
      $display("data    %s %s  valid at %0d edges, unknown while valid at %0d, unknown while idle at %0d (allowed)",
               padded(group_name[group], 28), verdict, samples[group], unknown[group], idle_unknown[group]);
    end
    return unknown[group] == 0;
  endfunction

  // Sequence
  // The slice's reset is synchronous, so it is released at a falling edge
  // once exactly the minimum number of rising edges have sampled it low.
  bit passed;

  initial begin
    in_reset = 1'b1;
    repeat (RESET_EDGES) @(negedge clk);
    rst_n = 1'b1;
    in_reset = 1'b0;
    checking = 1'b1;

    wait (check_edge == CHECK_EDGES);
    checking = 1'b0;

    passed = 1'b1;
    $display("reset   rst_n low at %0d clk edges (minimum %0d)", low_edges, RESET_EDGES);
    if (low_edges != RESET_EDGES) begin
      $display("reset   length differs from the minimum, so this run proves nothing");
      passed = 1'b0;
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
