// Control of the sign pass. A recompute beat enters with its slot at edge n,
// its window data and posteriors are registered at n + 2 and the lanes finish
// at n + 6. The noise scales of the slot are loaded at n + 2 of the frame
// start beat and held for the frame. Loading them at n would hand the last
// beats of a frame the scales of a frame that follows back to back.
module dmap_slice_recompute
  import dmap_pkg::*;
(
  input  logic                           clk,
  input  logic                           reset_n,
  input  logic                           scan_en,
  input  logic                           beat_valid,
  input  logic                           beat_frame_start,
  input  logic [1:0]                     beat_slot,
  input  logic [WINDOW_SLOTS-1:0][15:0]  slot_scales,
  output logic                           recompute_clk,
  output logic                           beat_deep,
  output logic [7:0]                     scale_x,
  output logic [7:0]                     scale_y,
  output logic                           sign_valid,
  output logic                           sign_frame_start
);

  // Valid and frame start from n + 1 to n + 6
  logic [6:1] valid_pipe;
  logic [6:1] start_pipe;
  logic       gate_enable;

  assign gate_enable = ~reset_n | beat_valid | beat_frame_start | (|valid_pipe) | (|start_pipe);

  dmap_clock_gate u_recompute_gate (
    .clk        (clk),
    .enable     (gate_enable),
    .test_enable(scan_en),
    .gated_clk  (recompute_clk)
  );

  always_ff @(posedge recompute_clk) begin
    if (!reset_n) begin
      valid_pipe <= '0;
      start_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[5:1], beat_valid};
      start_pipe <= {start_pipe[5:1], beat_frame_start};
    end
  end

  assign sign_valid = valid_pipe[6];
  assign sign_frame_start = start_pipe[6];

  // Slot alignment
  logic [1:0] slot_1;

  always_ff @(posedge recompute_clk) begin
    slot_1 <= beat_slot;
  end

  assign beat_deep = slot_1[1];

  // Frame settings
  always_ff @(posedge recompute_clk) begin
    if (valid_pipe[1] & start_pipe[1]) begin
      {scale_y, scale_x} <= slot_scales[slot_1];
    end
  end

endmodule
