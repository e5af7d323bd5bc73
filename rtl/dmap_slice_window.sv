// Four-frame sample window of the slice. Every input beat of a frame (up to
// FRAME_BEATS) is written at {slot, beat}. A frame start moves to the next
// slot only after a frame of FRAME_BEATS beats, so a frame that was cut short
// gives its slot to the next one. The noise scales a frame used are kept per
// slot for its sign pass.
// Reads come from the recompute control and are registered before any use.
module dmap_slice_window
  import dmap_pkg::*;
(
  input  logic                              clk,
  input  logic                              reset_n,
  input  logic                              scan_en,
  input  logic                              write_valid,
  input  logic                              frame_start_beat,
  input  logic [SLICE_SYM_BITS-1:0]         write_data,
  input  logic [15:0]                       write_scales,
  input  logic                              read_valid,
  input  logic [1:0]                        read_slot,
  input  logic [5:0]                        read_beat,
  input  logic                              data_clk,
  output logic [SLICE_SYM_BITS-1:0]         read_data_deep0,
  output logic [SLICE_SYM_BITS-1:0]         read_data_deep1,
  output logic [WINDOW_SLOTS-1:0][15:0]     slot_scales,
  output logic                              collision
);

  // Write address
  logic [1:0] write_slot;
  logic [6:0] write_beat;
  logic [1:0] target_slot;
  logic [5:0] target_beat;
  logic       write_enable;

  // The beat counter stops at FRAME_BEATS, so bit 6 marks a full frame.
  assign target_slot = frame_start_beat && write_beat[6] ? write_slot + 2'd1 : write_slot;
  assign target_beat = frame_start_beat ? 6'd0 : write_beat[5:0];
  assign write_enable = frame_start_beat | (write_valid & ~write_beat[6]);

  // The beat counter resets to FRAME_BEATS, so nothing is written before the
  // first frame start, and that start takes slot 0.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_slot <= 2'd3;
      write_beat <= 7'(FRAME_BEATS);
    end else if (frame_start_beat) begin
      write_slot <= target_slot;
      write_beat <= 7'd1;
    end else if (write_enable) begin
      write_beat <= write_beat + 7'd1;
    end
  end

  // Noise scales per slot
  always_ff @(posedge clk) begin
    if (frame_start_beat) begin
      slot_scales[target_slot] <= write_scales;
    end
  end

  // Clock gates
  logic write_deep0;
  logic write_deep1;
  logic read_deep0;
  logic read_deep1;
  logic write_clk_deep0;
  logic write_clk_deep1;
  logic read_clk_deep0;
  logic read_clk_deep1;

  assign write_deep0 = write_enable & ~target_slot[1];
  assign write_deep1 = write_enable & target_slot[1];
  assign read_deep0 = read_valid & ~read_slot[1];
  assign read_deep1 = read_valid & read_slot[1];

  dmap_clock_gate u_write_gate_deep0 (
    .clk        (clk),
    .enable     (write_deep0 | ~reset_n),
    .test_enable(scan_en),
    .gated_clk  (write_clk_deep0)
  );

  dmap_clock_gate u_write_gate_deep1 (
    .clk        (clk),
    .enable     (write_deep1 | ~reset_n),
    .test_enable(scan_en),
    .gated_clk  (write_clk_deep1)
  );

  dmap_clock_gate u_read_gate_deep0 (
    .clk        (clk),
    .enable     (read_deep0 | ~reset_n),
    .test_enable(scan_en),
    .gated_clk  (read_clk_deep0)
  );

  dmap_clock_gate u_read_gate_deep1 (
    .clk        (clk),
    .enable     (read_deep1 | ~reset_n),
    .test_enable(scan_en),
    .gated_clk  (read_clk_deep1)
  );

  // Window macros
  logic [63:0] macro_wide0_deep0;
  logic [63:0] macro_wide1_deep0;
  logic [63:0] macro_wide0_deep1;
  logic [63:0] macro_wide1_deep1;

  dmap_window_ram u_window_wide0_deep0 (
    .write_clk   (write_clk_deep0),
    .write_enable(write_deep0),
    .write_addr  ({target_slot[0], target_beat}),
    .write_data  (write_data[63:0]),
    .read_clk    (read_clk_deep0),
    .read_enable (read_deep0),
    .read_addr   ({read_slot[0], read_beat}),
    .read_data   (macro_wide0_deep0)
  );

  dmap_window_ram u_window_wide1_deep0 (
    .write_clk   (write_clk_deep0),
    .write_enable(write_deep0),
    .write_addr  ({target_slot[0], target_beat}),
    .write_data  (write_data[127:64]),
    .read_clk    (read_clk_deep0),
    .read_enable (read_deep0),
    .read_addr   ({read_slot[0], read_beat}),
    .read_data   (macro_wide1_deep0)
  );

  dmap_window_ram u_window_wide0_deep1 (
    .write_clk   (write_clk_deep1),
    .write_enable(write_deep1),
    .write_addr  ({target_slot[0], target_beat}),
    .write_data  (write_data[63:0]),
    .read_clk    (read_clk_deep1),
    .read_enable (read_deep1),
    .read_addr   ({read_slot[0], read_beat}),
    .read_data   (macro_wide0_deep1)
  );

  dmap_window_ram u_window_wide1_deep1 (
    .write_clk   (write_clk_deep1),
    .write_enable(write_deep1),
    .write_addr  ({target_slot[0], target_beat}),
    .write_data  (write_data[127:64]),
    .read_clk    (read_clk_deep1),
    .read_enable (read_deep1),
    .read_addr   ({read_slot[0], read_beat}),
    .read_data   (macro_wide1_deep1)
  );

  // Read data registers
  // Both deeps are registered because the macro output is late in the cycle
  // (about 240 ps after the edge), and the deep is picked after the register.
  always_ff @(posedge data_clk) begin
    read_data_deep0 <= {macro_wide1_deep0, macro_wide0_deep0};
    read_data_deep1 <= {macro_wide1_deep1, macro_wide0_deep1};
  end

  // Collision
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      collision <= 1'b0;
    end else begin
      collision <= write_enable & read_valid & ({target_slot, target_beat} == {read_slot, read_beat});
    end
  end

endmodule
