// West port register and input frame tracking. The port register drives the
// slices directly and takes nothing while the port is closed. Behind it we
// mirror the slices' window slot and count the beats of each frame, so that
// a complete frame of 64 beats can leave an entry in the outstanding queue.
// As in the slices, the slot advances only past a complete frame.
module dmap_west_port
  import dmap_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                ports_open,
  input  logic [SYM_BITS-1:0] sym_data,
  input  logic                sym_valid,
  input  logic                sym_frame_start,
  output logic [SYM_BITS-1:0] west_data,
  output logic                west_valid,
  output logic                west_frame_start,
  output logic                frame_done,
  output logic [1:0]          frame_slot,
  output logic                busy
);

  localparam logic [5:0] LAST_BEAT = 6'(FRAME_BEATS - 1);

  // Port register
  // A local copy of the open flag keeps the pin paths short.
  logic open;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open <= 1'b0;
      west_valid <= 1'b0;
      west_frame_start <= 1'b0;
    end else begin
      open <= ports_open;
      west_valid <= sym_valid && open;
      west_frame_start <= sym_frame_start && open;
    end
  end

  always_ff @(posedge clk) begin
    west_data <= sym_data;
  end

  // Frame tracking
  // The slot resets to 3 like the slices' write slot, so the first frame
  // after reset takes slot 0 in both.
  logic       in_frame;
  logic [5:0] beat_count;
  logic       frame_start;

  assign frame_start = west_valid && west_frame_start;
  assign frame_done = west_valid && !west_frame_start && in_frame && beat_count == LAST_BEAT;
  assign busy = in_frame || frame_start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_slot <= 2'd3;
      in_frame <= 1'b0;
      beat_count <= '0;
    end else if (frame_start) begin
      if (!in_frame) begin
        frame_slot <= frame_slot + 2'd1;
      end
      in_frame <= 1'b1;
      beat_count <= 6'd1;
    end else if (west_valid && in_frame) begin
      beat_count <= beat_count + 6'd1;
      if (beat_count == LAST_BEAT) begin
        in_frame <= 1'b0;
      end
    end
  end

endmodule
