// Demapper slice of SYMBOLS_PER_SLICE symbols. Each input beat runs through
// sixteen amplitude lanes and is kept in the window. For a sign pass the
// window returns a frame beat by beat, and sixteen sign lanes combine it with
// the decoder posteriors and the noise scales that frame was demapped with.
module dmap_slice
  import dmap_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [SLICE_CHAINS-1:0]     scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [SLICE_CHAINS-1:0]     scan_out,
  input  logic [SLICE_SYM_BITS-1:0]   sym_data,
  input  logic                        sym_valid,
  input  logic                        sym_frame_start,
  output logic [SLICE_AMP_BITS-1:0]   amp_llr,
  output logic                        amp_valid,
  output logic                        amp_frame_start,
  input  logic                        post_valid,
  input  logic                        post_frame_start,
  input  logic [1:0]                  post_slot,
  input  logic [5:0]                  post_beat,
  input  logic [SLICE_AMP_BITS-1:0]   post_llr,
  output logic [SLICE_SIGN_BITS-1:0]  sign_llr,
  output logic                        sign_valid,
  output logic                        sign_frame_start,
  input  logic [7:0]                  cfg_noise_x,
  input  logic [7:0]                  cfg_noise_y,
  input  logic [31:0]                 cfg_prior,
  input  logic                        cfg_apply,
  output logic                        err_collision
);

  // Chains are stitched after placement
  assign scan_out = '0;

  // Reset
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Input registers
  logic [SLICE_SYM_BITS-1:0] sym_data_q;
  logic                      sym_valid_q;
  logic                      sym_frame_start_q;
  logic                      post_valid_q;
  logic                      post_frame_start_q;
  logic [1:0]                post_slot_q;
  logic [5:0]                post_beat_q;
  logic [7:0]                cfg_noise_x_q;
  logic [7:0]                cfg_noise_y_q;
  logic [31:0]               cfg_prior_q;
  logic                      cfg_apply_q;

  always_ff @(posedge clk) begin
    sym_data_q <= sym_data;
    post_slot_q <= post_slot;
    post_beat_q <= post_beat;
    cfg_noise_x_q <= cfg_noise_x;
    cfg_noise_y_q <= cfg_noise_y;
    cfg_prior_q <= cfg_prior;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sym_valid_q <= 1'b0;
      sym_frame_start_q <= 1'b0;
      post_valid_q <= 1'b0;
      post_frame_start_q <= 1'b0;
      cfg_apply_q <= 1'b0;
    end else begin
      sym_valid_q <= sym_valid;
      sym_frame_start_q <= sym_frame_start;
      post_valid_q <= post_valid;
      post_frame_start_q <= post_frame_start;
      cfg_apply_q <= cfg_apply;
    end
  end

  logic frame_start_beat;

  assign frame_start_beat = sym_valid_q & sym_frame_start_q;

  // Each amplitude lane has its own copy of the frame start, which selects
  // its scale in the product stage. A shared one would need a buffer tree
  // on the slowest path of the slice.
  logic [DIMS_PER_SLICE-1:0] lane_frame_start;

  always_ff @(posedge clk) begin
    lane_frame_start <= {DIMS_PER_SLICE{sym_frame_start}};
  end

  // Configuration
  logic [7:0]       active_x;
  logic [7:0]       active_y;
  logic [7:0]       start_x;
  logic [7:0]       start_y;
  logic [3:0][14:0] cost_x;
  logic [3:0][14:0] cost_y;

  dmap_slice_config u_config (
    .clk             (clk),
    .reset_n         (reset_n),
    .apply           (cfg_apply_q),
    .noise_x         (cfg_noise_x_q),
    .noise_y         (cfg_noise_y_q),
    .prior           (cfg_prior_q),
    .frame_start_beat(frame_start_beat),
    .active_x        (active_x),
    .active_y        (active_y),
    .start_x         (start_x),
    .start_y         (start_y),
    .cost_x          (cost_x),
    .cost_y          (cost_y)
  );

  // Amplitude lanes
  for (genvar dim = 0; dim < DIMS_PER_SLICE; dim++) begin : g_amp
    localparam bit IS_Y = (dim % 4) >= 2;

    dmap_amp_lane u_lane (
      .clk         (clk),
      .sample      (sym_data_q[SAMPLE_BITS*dim +: SAMPLE_BITS]),
      .frame_start (lane_frame_start[dim]),
      .start_scale (IS_Y ? start_y : start_x),
      .active_scale(IS_Y ? active_y : active_x),
      .cost        (IS_Y ? cost_y : cost_x),
      .llr         (amp_llr[2*LLR_BITS*dim +: 2*LLR_BITS])
    );
  end

  logic [3:1] amp_valid_pipe;
  logic [3:1] amp_start_pipe;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      amp_valid_pipe <= '0;
      amp_start_pipe <= '0;
      amp_valid <= 1'b0;
      amp_frame_start <= 1'b0;
    end else begin
      amp_valid_pipe <= {amp_valid_pipe[2:1], sym_valid_q};
      amp_start_pipe <= {amp_start_pipe[2:1], sym_frame_start_q};
      amp_valid <= amp_valid_pipe[3];
      amp_frame_start <= amp_start_pipe[3];
    end
  end

  // Recompute control
  logic                             recompute_clk;
  logic                             beat_deep;
  logic [7:0]                       frame_scale_x;
  logic [7:0]                       frame_scale_y;
  logic [WINDOW_SLOTS-1:0][15:0]    slot_scales;

  dmap_slice_recompute u_recompute (
    .clk             (clk),
    .reset_n         (reset_n),
    .scan_en         (scan_en),
    .beat_valid      (post_valid_q),
    .beat_frame_start(post_frame_start_q),
    .beat_slot       (post_slot_q),
    .slot_scales     (slot_scales),
    .recompute_clk   (recompute_clk),
    .beat_deep       (beat_deep),
    .scale_x         (frame_scale_x),
    .scale_y         (frame_scale_y),
    .sign_valid      (sign_valid),
    .sign_frame_start(sign_frame_start)
  );

  // Window
  logic [SLICE_SYM_BITS-1:0] read_data_deep0;
  logic [SLICE_SYM_BITS-1:0] read_data_deep1;

  dmap_slice_window u_window (
    .clk             (clk),
    .reset_n         (reset_n),
    .scan_en         (scan_en),
    .write_valid     (sym_valid_q),
    .frame_start_beat(frame_start_beat),
    .write_data      (sym_data_q),
    .write_scales    ({start_y, start_x}),
    .read_valid      (post_valid_q),
    .read_slot       (post_slot_q),
    .read_beat       (post_beat_q),
    .data_clk        (recompute_clk),
    .read_data_deep0 (read_data_deep0),
    .read_data_deep1 (read_data_deep1),
    .slot_scales     (slot_scales),
    .collision       (err_collision)
  );

  // Posteriors arrive two edges after their control
  logic [SLICE_AMP_BITS-1:0] post_llr_q;

  always_ff @(posedge recompute_clk) begin
    post_llr_q <= post_llr;
  end

  // Sign lanes
  for (genvar dim = 0; dim < DIMS_PER_SLICE; dim++) begin : g_sign
    localparam bit IS_Y = (dim % 4) >= 2;

    dmap_sign_lane u_lane (
      .clk         (recompute_clk),
      .sample_deep0(read_data_deep0[SAMPLE_BITS*dim +: SAMPLE_BITS]),
      .sample_deep1(read_data_deep1[SAMPLE_BITS*dim +: SAMPLE_BITS]),
      .beat_deep   (beat_deep),
      .posterior   (post_llr_q[2*LLR_BITS*dim +: 2*LLR_BITS]),
      .scale       (IS_Y ? frame_scale_y : frame_scale_x),
      .llr         (sign_llr[LLR_BITS*dim +: LLR_BITS])
    );
  end

  // Checks
  // From a random power-up state the synchronized reset is itself random
  // until the pin's level has passed the synchronizer, so the checks wait
  // until it has been low at eight edges. Only the checks read this counter,
  // and synthesis drops it.
  logic [3:0] reset_low_edges = 4'd0;

  always_ff @(posedge clk) begin
    if (!reset_n && !reset_low_edges[3]) begin
      reset_low_edges <= reset_low_edges + 4'd1;
    end
  end

  // A sign pass reads a frame in symbol order
  post_start_beat : assert property (@(posedge clk) reset_low_edges[3] && reset_n &&
    post_valid_q && post_frame_start_q |-> post_beat_q == '0);

endmodule
