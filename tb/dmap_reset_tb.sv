// Four-state reset check of the top: each reset at its minimum length, from an unknown start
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
  localparam int TRAFFIC_EDGES = 200;

  // Closing edges of the ports
  // The pins move between clock edges, so the synchronizers never take the
  // extra edge that the worst-case closing edges allow for. Those edges are
  // then the first that sample the ports closed.
  localparam int CLK_CLOSED_EDGE = 6;
  localparam int RING_CLOSED_EDGE = 5;

  // Clocks
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(RING_PERIOD / 2) ring_clk = ~ring_clk;

  // Inputs
  // Both resets are low from time 0, before the first edge of either clock,
  // so every register is still unknown when the reset starts to act.
  typedef enum int {IDLE, TRAFFIC, UNKNOWN} drive_t;

  logic                   rst_n = 1'b0;
  logic                   ring_rst_n = 1'b0;
  logic [SYM_BITS-1:0]    sym_data;
  logic                   sym_valid;
  logic                   sym_frame_start;
  logic [AMP_BITS-1:0]    post_llr;
  logic                   post_valid;
  logic                   post_frame_start;
  logic [7:0]             ring_in_data;
  logic                   ring_in_valid;
  logic                   scan_en = 1'b0;
  logic                   test_mode = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in;

  string inputs = "idle";
  drive_t clk_drive = IDLE;
  drive_t ring_drive = IDLE;

  function automatic logic random_bit(drive_t drive);
    if (drive == UNKNOWN) begin
      case ($urandom_range(2))
        0: return 1'b0;
        1: return 1'b1;
        default: return 1'bx;
      endcase
    end
    return 1'($urandom_range(1));
  endfunction

  function automatic void drive_clk_inputs();
    if (clk_drive == IDLE) begin
      sym_data = '0;
      sym_valid = 1'b0;
      sym_frame_start = 1'b0;
      post_llr = '0;
      post_valid = 1'b0;
      post_frame_start = 1'b0;
      scan_in = '0;
      return;
    end
    for (int i = 0; i < SYM_BITS; i++) sym_data[i] = random_bit(clk_drive);
    for (int i = 0; i < AMP_BITS; i++) post_llr[i] = random_bit(clk_drive);
    for (int i = 0; i < SCAN_CHAINS; i++) scan_in[i] = random_bit(clk_drive);
    if (clk_drive == UNKNOWN) begin
      sym_valid = random_bit(UNKNOWN);
      sym_frame_start = random_bit(UNKNOWN);
      post_valid = random_bit(UNKNOWN);
      post_frame_start = random_bit(UNKNOWN);
    end else begin
      sym_valid = $urandom_range(3) != 0;
      sym_frame_start = $urandom_range(39) == 0;
      post_valid = $urandom_range(1) != 0;
      post_frame_start = $urandom_range(39) == 0;
    end
  endfunction

  // Packet opening
  // Until the ports close, the ring inputs send two idle cycles and then the
  // first bytes of a packet, whatever state the node starts in. The node is
  // then forwarding at the edge the synchronized reset reaches it, so that a
  // forwarding register without reset stays high one edge too long.
  int ring_edges_since_fall;

  function automatic void drive_ring_inputs();
    int next_edge;
    next_edge = ring_edges_since_fall + 1;
    if (ring_drive == IDLE) begin
      ring_in_data = '0;
      ring_in_valid = 1'b0;
      return;
    end
    if (ring_drive == UNKNOWN && next_edge < RING_CLOSED_EDGE) begin
      for (int i = 0; i < 8; i++) ring_in_data[i] = random_bit(TRAFFIC);
      ring_in_valid = next_edge > 2;
      return;
    end
    for (int i = 0; i < 8; i++) ring_in_data[i] = random_bit(ring_drive);
    ring_in_valid = ring_drive == UNKNOWN ? random_bit(UNKNOWN) : $urandom_range(3) != 0;
  endfunction

  always @(negedge clk) drive_clk_inputs();
  always @(negedge ring_clk) drive_ring_inputs();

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

  // Phases
  localparam int PHASES = 3;
  localparam int POWER_UP = 0;
  localparam int CLK_ALONE = 1;
  localparam int RING_ALONE = 2;

  string phase_name [PHASES] = '{"power_up", "clk_alone", "ring_alone"};
  bit phase_resets_clk [PHASES] = '{1'b1, 1'b1, 1'b0};
  bit phase_resets_ring [PHASES] = '{1'b1, 1'b0, 1'b1};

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

  // Edge counts
  bit in_reset;
  bit checking_clk;
  bit checking_ring;
  int clk_low_edges [PHASES];
  int ring_low_edges [PHASES];
  int clk_edges_since_fall;
  int clk_edge;
  int ring_edge;
  int open_edge [PHASES];

  // Monitors
  // Outputs are read at the rising edge, before that edge's updates land, so
  // edge n sees what edge n - 1 loaded. Each flag is tested on its own,
  // because Icarus gets $isunknown of a concatenation wrong.
  bit [GROUPS-1:0] clk_unknown;
  bit [GROUPS-1:0] clk_high;
  bit [GROUPS-1:0] ring_unknown;
  bit [GROUPS-1:0] ring_high;

  always @(posedge clk) begin
    clk_unknown[AMP_FLAGS] = $isunknown(amp_valid) || $isunknown(amp_frame_start);
    clk_unknown[SIGN_FLAGS] = $isunknown(sign_valid) || $isunknown(sign_frame_start);
    clk_unknown[SCAN] = $isunknown(scan_out);
    clk_unknown[AMP_DATA] = $isunknown(amp_llr);
    clk_unknown[SIGN_DATA] = $isunknown(sign_llr);
    clk_high[AMP_FLAGS] = amp_valid === 1'b1;
    clk_high[SIGN_FLAGS] = sign_valid === 1'b1;
    clk_high[SCAN] = |scan_out === 1'b1;

    if (rst_n === 1'b0) clk_low_edges[phase]++;
    if (in_reset || checking_clk) begin
      clk_edges_since_fall++;
      for (int group = AMP_FLAGS; group <= SCAN; group++) begin
        if (clk_unknown[group]) last_unknown_since_fall[phase][group] = clk_edges_since_fall;
        if (clk_high[group] && !checking_clk && phase_resets_clk[phase]) begin
          last_high_since_fall[phase][group] = clk_edges_since_fall;
        end
      end
    end

    if (rst_n === 1'b0 && clk_edges_since_fall >= CLK_CLOSED_EDGE) begin
      for (int group = AMP_FLAGS; group <= SCAN; group++) begin
        record_closed(group, clk_unknown[group], clk_high[group], clk_edges_since_fall);
      end
    end

    if (checking_clk) begin
      clk_edge++;
      if (open_edge[phase] == 0 && dut.ports_open === 1'b1) open_edge[phase] = clk_edge;
      for (int group = AMP_FLAGS; group <= SCAN; group++) begin
        record(group, clk_unknown[group], clk_high[group] && phase_resets_clk[phase], clk_edge);
      end
      record_data(AMP_DATA, amp_valid, clk_unknown[AMP_DATA], clk_edge);
      record_data(SIGN_DATA, sign_valid, clk_unknown[SIGN_DATA], clk_edge);
    end
  end

  always @(posedge ring_clk) begin
    ring_unknown[RING_FLAG] = $isunknown(ring_out_valid);
    ring_unknown[RING_DATA] = $isunknown(ring_out_data);
    ring_high[RING_FLAG] = ring_out_valid === 1'b1;

    if (ring_rst_n === 1'b0) ring_low_edges[phase]++;
    if (in_reset || checking_ring) begin
      ring_edges_since_fall++;
      if (ring_unknown[RING_FLAG]) last_unknown_since_fall[phase][RING_FLAG] = ring_edges_since_fall;
      if (ring_high[RING_FLAG] && !checking_ring && phase_resets_ring[phase]) begin
        last_high_since_fall[phase][RING_FLAG] = ring_edges_since_fall;
      end
    end

    if (ring_rst_n === 1'b0 && ring_edges_since_fall >= RING_CLOSED_EDGE) begin
      record_closed(RING_FLAG, ring_unknown[RING_FLAG], ring_high[RING_FLAG], ring_edges_since_fall);
    end

    if (checking_ring) begin
      ring_edge++;
      record(RING_FLAG, ring_unknown[RING_FLAG], ring_high[RING_FLAG] && phase_resets_ring[phase], ring_edge);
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

  function automatic bit report(int index, int group);
    string verdict;
    string known;
    string idle;
    string closed;
    string settle;
    bit judged;
    bit passed;
    int closed_edge;
    judged = group_clock[group] == "clk" ? phase_resets_clk[index] : phase_resets_ring[index];
    closed_edge = group_clock[group] == "clk" ? CLK_CLOSED_EDGE : RING_CLOSED_EDGE;
    passed = unknown[index][group] == 0 && high[index][group] == 0 && closed_wrong[index][group] == 0;
    if (group_valid[group] == "" && judged && closed_samples[index][group] == 0) passed = 1'b0;
    verdict = passed ? "pass" : "FAIL";
    if (group_valid[group] != "") begin
      $display("data    %s %s %s  valid at %0d edges, unknown while valid at %0d, unknown while idle at %0d (allowed)",
               padded(phase_name[index], 10), padded(group_name[group], 28), verdict, samples[index][group],
               unknown[index][group], idle_unknown[index][group]);
      return passed;
    end

    if (unknown[index][group] == 0) begin
      known = $sformatf("known at all %0d %s edges after release", samples[index][group], group_clock[group]);
    end else begin
      known = $sformatf("unknown at %0d of %0d %s edges after release, first at edge %0d", unknown[index][group],
                        samples[index][group], group_clock[group], first_unknown[index][group]);
    end
    if (!judged) begin
      idle = "its domain kept running";
    end else if (high[index][group] == 0) begin
      idle = "idle throughout";
    end else begin
      idle = $sformatf("high at %0d edges, first at edge %0d", high[index][group], first_high[index][group]);
    end
    if (!judged) begin
      closed = "not reset";
    end else if (closed_samples[index][group] == 0) begin
      closed = $sformatf("never sampled in reset from %s edge %0d", group_clock[group], closed_edge);
    end else if (closed_wrong[index][group] == 0) begin
      closed = $sformatf("closed at all %0d %s edges in reset from edge %0d", closed_samples[index][group],
                         group_clock[group], closed_edge);
    end else begin
      closed = $sformatf("unknown or high at %0d of %0d %s edges in reset from edge %0d, first at edge %0d",
                         closed_wrong[index][group], closed_samples[index][group], group_clock[group], closed_edge,
                         first_closed_wrong[index][group]);
    end
    if (last_unknown_since_fall[index][group] == 0) begin
      settle = "never unknown from the reset start";
    end else begin
      settle = $sformatf("last unknown at %s edge %0d from the reset start", group_clock[group],
                         last_unknown_since_fall[index][group]);
    end
    if (last_high_since_fall[index][group] != 0) begin
      settle = {settle, $sformatf(", last high in reset at %s edge %0d", group_clock[group], last_high_since_fall[index][group])};
    end
    $display("control %s %s %s  %s, %s, %s, %s", padded(phase_name[index], 10), padded(group_name[group], 28), verdict,
             known, idle, closed, settle);
    return passed;
  endfunction

  // Sequence
  task automatic wait_windows();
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
  endtask

  task automatic start_phase(int index);
    phase = index;
    clk_edges_since_fall = 0;
    ring_edges_since_fall = 0;
    clk_edge = 0;
    ring_edge = 0;
    in_reset = 1'b1;
  endtask

  task automatic release_all();
    clk_drive = IDLE;
    ring_drive = IDLE;
    drive_clk_inputs();
    drive_ring_inputs();
    in_reset = 1'b0;
    checking_clk = 1'b1;
    checking_ring = 1'b1;
  endtask

  // One reset alone, after random traffic in the unknown run
  task automatic reset_alone(int index);
    if (inputs == "unknown") begin
      clk_drive = TRAFFIC;
      ring_drive = TRAFFIC;
    end
    repeat (TRAFFIC_EDGES) @(posedge clk);
    #0.1;

    start_phase(index);
    if (phase_resets_clk[index]) begin
      rst_n = 1'b0;
      if (inputs == "unknown") clk_drive = UNKNOWN;
      drive_clk_inputs();
      #(CLK_RESET_EDGES * CLK_PERIOD);
      rst_n = 1'b1;
    end else begin
      ring_rst_n = 1'b0;
      if (inputs == "unknown") ring_drive = UNKNOWN;
      drive_ring_inputs();
      #(RING_RESET_EDGES * RING_PERIOD);
      ring_rst_n = 1'b1;
    end
    release_all();
    wait_windows();
  endtask

  bit passed;

  initial begin
    void'($value$plusargs("inputs=%s", inputs));

    // Both resets from power-up
    start_phase(POWER_UP);
    if (inputs == "unknown") begin
      clk_drive = UNKNOWN;
      ring_drive = UNKNOWN;
    end
    drive_clk_inputs();
    drive_ring_inputs();
    fork
      begin
        #(CLK_RESET_EDGES * CLK_PERIOD);
        rst_n = 1'b1;
        clk_drive = IDLE;
        drive_clk_inputs();
        checking_clk = 1'b1;
      end
      begin
        #(RING_RESET_EDGES * RING_PERIOD);
        ring_rst_n = 1'b1;
        ring_drive = IDLE;
        drive_ring_inputs();
        checking_ring = 1'b1;
      end
    join
    in_reset = 1'b0;
    wait_windows();

    reset_alone(CLK_ALONE);
    reset_alone(RING_ALONE);

    passed = 1'b1;
    if (inputs != "idle" && inputs != "unknown") begin
      $display("inputs  +inputs=%s is neither idle nor unknown", inputs);
      passed = 1'b0;
    end
    for (int index = 0; index < PHASES; index++) begin
      string lengths;
      bit length_right;
      lengths = "";
      length_right = 1'b1;
      if (phase_resets_clk[index]) begin
        lengths = $sformatf("rst_n low at %0d clk edges (minimum %0d)", clk_low_edges[index], CLK_RESET_EDGES);
        length_right = clk_low_edges[index] == CLK_RESET_EDGES;
      end
      if (phase_resets_ring[index]) begin
        lengths = {lengths, lengths == "" ? "" : ", ",
                   $sformatf("ring_rst_n low at %0d ring_clk edges (minimum %0d)", ring_low_edges[index], RING_RESET_EDGES)};
        length_right = length_right && ring_low_edges[index] == RING_RESET_EDGES;
      end
      $display("reset   %s %s, inputs %s while low", padded(phase_name[index], 10), lengths, inputs);
      if (!length_right) begin
        $display("reset   %s lengths differ from the minimum, so this phase proves nothing", padded(phase_name[index], 10));
        passed = 1'b0;
      end
      if (phase_resets_clk[index]) begin
        if (open_edge[index] != 0) begin
          $display("ports   %s west and posterior ports open from clk edge %0d after release", padded(phase_name[index], 10),
                   open_edge[index]);
        end else begin
          $display("ports   %s still closed after %0d clk edges, so only the closed state was checked",
                   padded(phase_name[index], 10), CLK_CHECK_EDGES);
        end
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
