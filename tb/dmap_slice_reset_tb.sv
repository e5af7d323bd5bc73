// Four-state reset check of the slice: rst_n at its minimum length, from an unknown start and in traffic
module dmap_slice_reset_tb;
  timeunit 1ns;
  timeprecision 1fs;

  import dmap_pkg::*;

  localparam real CLK_PERIOD = 0.6779;
  localparam int RESET_EDGES = 16;
  localparam int CHECK_EDGES = 300;
  localparam int TRAFFIC_EDGES = 200;

  // Edge 1 samples rst_n low at the boundary and edge 2 resets the output
  // registers, so edge 3 is the first that sees the ports closed.
  localparam int CLOSED_EDGE = 3;

  // Clock
  logic clk = 1'b0;

  always #(CLK_PERIOD / 2) clk = ~clk;

  // Inputs
  // The reset is low from time 0, so every register is still unknown when
  // it starts to act.
  typedef enum int {IDLE, TRAFFIC, UNKNOWN} drive_t;

  logic                      rst_n = 1'b0;
  logic                      scan_en = 1'b0;
  logic [SLICE_CHAINS-1:0]   scan_in;
  logic [SLICE_SYM_BITS-1:0] sym_data;
  logic                      sym_valid;
  logic                      sym_frame_start;
  logic                      post_valid;
  logic                      post_frame_start;
  logic [1:0]                post_slot;
  logic [5:0]                post_beat;
  logic [SLICE_AMP_BITS-1:0] post_llr;
  logic [7:0]                cfg_noise_x;
  logic [7:0]                cfg_noise_y;
  logic [31:0]               cfg_prior;
  logic                      cfg_apply;

  string inputs = "idle";
  drive_t drive = IDLE;

  function automatic logic random_bit(drive_t kind);
    if (kind == UNKNOWN) begin
      case ($urandom_range(2))
        0: return 1'b0;
        1: return 1'b1;
        default: return 1'bx;
      endcase
    end
    return 1'($urandom_range(1));
  endfunction

  function automatic void drive_inputs();
    if (drive == IDLE) begin
      scan_in = '0;
      sym_data = '0;
      sym_valid = 1'b0;
      sym_frame_start = 1'b0;
      post_valid = 1'b0;
      post_frame_start = 1'b0;
      post_slot = '0;
      post_beat = '0;
      post_llr = '0;
      cfg_noise_x = '0;
      cfg_noise_y = '0;
      cfg_prior = '0;
      cfg_apply = 1'b0;
      return;
    end
    for (int i = 0; i < SLICE_CHAINS; i++) scan_in[i] = random_bit(drive);
    for (int i = 0; i < SLICE_SYM_BITS; i++) sym_data[i] = random_bit(drive);
    for (int i = 0; i < 2; i++) post_slot[i] = random_bit(drive);
    for (int i = 0; i < 6; i++) post_beat[i] = random_bit(drive);
    for (int i = 0; i < SLICE_AMP_BITS; i++) post_llr[i] = random_bit(drive);
    for (int i = 0; i < 8; i++) cfg_noise_x[i] = random_bit(drive);
    for (int i = 0; i < 8; i++) cfg_noise_y[i] = random_bit(drive);
    for (int i = 0; i < 32; i++) cfg_prior[i] = random_bit(drive);
    if (drive == UNKNOWN) begin
      sym_valid = random_bit(UNKNOWN);
      sym_frame_start = random_bit(UNKNOWN);
      post_valid = random_bit(UNKNOWN);
      post_frame_start = random_bit(UNKNOWN);
      cfg_apply = random_bit(UNKNOWN);
    end else begin
      sym_valid = $urandom_range(3) != 0;
      sym_frame_start = $urandom_range(39) == 0;
      post_valid = $urandom_range(1) != 0;
      post_frame_start = $urandom_range(39) == 0;
      cfg_apply = $urandom_range(49) == 0;

      // The top starts every posterior frame at symbol beat 0, which the slice asserts
      if (post_frame_start) post_beat = '0;
    end
  endfunction

  always @(negedge clk) drive_inputs();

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

  // Phases
  localparam int PHASES = 2;
  localparam int POWER_UP = 0;
  localparam int MID_TRAFFIC = 1;

  string phase_name [PHASES] = '{"power_up", "in_traffic"};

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

  int samples [PHASES][GROUPS];
  int unknown [PHASES][GROUPS];
  int first_unknown [PHASES][GROUPS];
  int idle_unknown [PHASES][GROUPS];
  int last_unknown_since_fall [PHASES][GROUPS];
  int last_high_since_fall [PHASES][GROUPS];
  int high [PHASES][GROUPS];
  int first_high [PHASES][GROUPS];
  int closed_samples [PHASES][GROUPS];
  int closed_wrong [PHASES][GROUPS];
  int first_closed_wrong [PHASES][GROUPS];

  int phase;

  function automatic void record(int group, bit is_unknown, bit is_high, int edge_number);
    samples[phase][group]++;
    if (is_unknown) begin
      if (unknown[phase][group] == 0) first_unknown[phase][group] = edge_number;
      unknown[phase][group]++;
    end
    if (is_high) begin
      if (high[phase][group] == 0) first_high[phase][group] = edge_number;
      high[phase][group]++;
    end
  endfunction

  function automatic void record_closed(int group, bit is_unknown, bit is_high, int edge_number);
    closed_samples[phase][group]++;
    if (is_unknown || is_high) begin
      if (closed_wrong[phase][group] == 0) first_closed_wrong[phase][group] = edge_number;
      closed_wrong[phase][group]++;
    end
  endfunction

  function automatic void record_data(int group, logic valid, bit is_unknown, int edge_number);
    if (valid === 1'b1) begin
      record(group, is_unknown, 1'b0, edge_number);
    end else if (is_unknown) begin
      idle_unknown[phase][group]++;
    end
  endfunction

  // Monitor
  // Outputs are read at the rising edge, before that edge's updates land, so
  // edge n sees what edge n - 1 loaded. Each flag is tested on its own,
  // because Icarus gets $isunknown of a concatenation wrong.
  bit in_reset;
  bit checking;
  int low_edges [PHASES];
  int edges_since_fall;
  int check_edge;
  bit [GROUPS-1:0] now_unknown;
  bit [GROUPS-1:0] now_high;

  always @(posedge clk) begin
    now_unknown[AMP_FLAGS] = $isunknown(amp_valid) || $isunknown(amp_frame_start);
    now_unknown[SIGN_FLAGS] = $isunknown(sign_valid) || $isunknown(sign_frame_start);
    now_unknown[COLLISION] = $isunknown(err_collision);
    now_unknown[SCAN] = $isunknown(scan_out);
    now_unknown[AMP_DATA] = $isunknown(amp_llr);
    now_unknown[SIGN_DATA] = $isunknown(sign_llr);
    now_high[AMP_FLAGS] = amp_valid === 1'b1;
    now_high[SIGN_FLAGS] = sign_valid === 1'b1;
    now_high[COLLISION] = err_collision === 1'b1;
    now_high[SCAN] = |scan_out === 1'b1;

    if (rst_n === 1'b0) low_edges[phase]++;
    if (in_reset || checking) begin
      edges_since_fall++;
      for (int group = AMP_FLAGS; group <= SCAN; group++) begin
        if (now_unknown[group]) last_unknown_since_fall[phase][group] = edges_since_fall;
        if (now_high[group] && !checking) last_high_since_fall[phase][group] = edges_since_fall;
      end
    end

    if (rst_n === 1'b0 && edges_since_fall >= CLOSED_EDGE) begin
      for (int group = AMP_FLAGS; group <= SCAN; group++) begin
        record_closed(group, now_unknown[group], now_high[group], edges_since_fall);
      end
    end

    if (checking) begin
      check_edge++;
      for (int group = AMP_FLAGS; group <= SCAN; group++) begin
        record(group, now_unknown[group], now_high[group], check_edge);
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

  function automatic bit report(int index, int group);
    string verdict;
    string known;
    string idle;
    string closed;
    string settle;
    bit passed;
    passed = unknown[index][group] == 0 && high[index][group] == 0 && closed_wrong[index][group] == 0;
    if (group_valid[group] == "" && closed_samples[index][group] == 0) passed = 1'b0;
    verdict = passed ? "pass" : "FAIL";
    if (group_valid[group] != "") begin
      $display("data    %s %s %s  valid at %0d edges, unknown while valid at %0d, unknown while idle at %0d (allowed)",
               padded(phase_name[index], 10), padded(group_name[group], 28), verdict, samples[index][group],
               unknown[index][group], idle_unknown[index][group]);
      return passed;
    end

    if (unknown[index][group] == 0) begin
      known = $sformatf("known at all %0d clk edges after release", samples[index][group]);
    end else begin
      known = $sformatf("unknown at %0d of %0d clk edges after release, first at edge %0d", unknown[index][group],
                        samples[index][group], first_unknown[index][group]);
    end
    if (high[index][group] == 0) begin
      idle = "idle throughout";
    end else begin
      idle = $sformatf("high at %0d edges, first at edge %0d", high[index][group], first_high[index][group]);
    end
    if (closed_samples[index][group] == 0) begin
      closed = $sformatf("never sampled in reset from clk edge %0d", CLOSED_EDGE);
    end else if (closed_wrong[index][group] == 0) begin
      closed = $sformatf("closed at all %0d clk edges in reset from edge %0d", closed_samples[index][group], CLOSED_EDGE);
    end else begin
      closed = $sformatf("unknown or high at %0d of %0d clk edges in reset from edge %0d, first at edge %0d",
                         closed_wrong[index][group], closed_samples[index][group], CLOSED_EDGE,
                         first_closed_wrong[index][group]);
    end
    if (last_unknown_since_fall[index][group] == 0) begin
      settle = "never unknown from the reset start";
    end else begin
      settle = $sformatf("last unknown at clk edge %0d from the reset start", last_unknown_since_fall[index][group]);
    end
    if (last_high_since_fall[index][group] != 0) begin
      settle = {settle, $sformatf(", last high in reset at clk edge %0d", last_high_since_fall[index][group])};
    end
    $display("control %s %s %s  %s, %s, %s, %s", padded(phase_name[index], 10), padded(group_name[group], 28), verdict,
             known, idle, closed, settle);
    return passed;
  endfunction

  // Sequence
  // The slice's reset is synchronous, so it is released at a falling edge
  // once exactly the minimum number of rising edges have sampled it low.
  task automatic reset_phase(int index);
    phase = index;
    edges_since_fall = 0;
    check_edge = 0;
    in_reset = 1'b1;
    rst_n = 1'b0;
    if (inputs == "unknown") drive = UNKNOWN;
    drive_inputs();
    repeat (RESET_EDGES) @(negedge clk);
    rst_n = 1'b1;
    drive = IDLE;
    drive_inputs();
    in_reset = 1'b0;
    checking = 1'b1;
    wait (check_edge == CHECK_EDGES);
    checking = 1'b0;
  endtask

  bit passed;

  initial begin
    void'($value$plusargs("inputs=%s", inputs));
    reset_phase(POWER_UP);

    if (inputs == "unknown") drive = TRAFFIC;
    repeat (TRAFFIC_EDGES) @(negedge clk);
    reset_phase(MID_TRAFFIC);

    passed = 1'b1;
    if (inputs != "idle" && inputs != "unknown") begin
      $display("inputs  +inputs=%s is neither idle nor unknown", inputs);
      passed = 1'b0;
    end
    for (int index = 0; index < PHASES; index++) begin
      $display("reset   %s rst_n low at %0d clk edges (minimum %0d), inputs %s while low", padded(phase_name[index], 10),
               low_edges[index], RESET_EDGES, inputs);
      if (low_edges[index] != RESET_EDGES) begin
        $display("reset   %s length differs from the minimum, so this phase proves nothing", padded(phase_name[index], 10));
        passed = 1'b0;
      end
      for (int group = 0; group < GROUPS; group++) begin
        if (!report(index, group)) passed = 1'b0;
      end
    end

    if (passed) begin
      $display("RESET PASS");
    end else begin
      $display("RESET FAIL");
      $error("control outputs unknown or active in or after reset");
    end
    $finish;
  end

endmodule
