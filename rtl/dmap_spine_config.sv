// Applied configuration on the clk side. Each landed set goes to the slices
// with a one-cycle apply strobe, while a new permutation waits until the
// datapath pauses (no input frame open, no outstanding frame, no posterior
// frame being written). The ports open once the set that configured the clk
// side after its reset has reached the slices early enough for the first
// frame to use it.
module dmap_spine_config (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_valid,
  input  logic [7:0]  cfg_noise_x,
  input  logic [7:0]  cfg_noise_y,
  input  logic [31:0] cfg_prior,
  input  logic [5:0]  cfg_stride,
  input  logic [5:0]  cfg_offset,
  input  logic        clk_configured,
  input  logic        west_busy,
  input  logic        queue_empty,
  input  logic        posterior_busy,
  output logic        slice_cfg_apply,
  output logic [7:0]  slice_cfg_noise_x,
  output logic [7:0]  slice_cfg_noise_y,
  output logic [31:0] slice_cfg_prior,
  output logic [5:0]  applied_stride,
  output logic [5:0]  applied_offset,
  output logic        ports_open
);

  // Settings to the slices
  // The slices leave reset two edges after this block does. The first strobe
  // after a reset is issued two edges after it at the earliest and sampled one
  // edge later, so the slices never miss it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_cfg_apply <= 1'b0;
    end else begin
      slice_cfg_apply <= cfg_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_valid) begin
      slice_cfg_noise_x <= cfg_noise_x;
      slice_cfg_noise_y <= cfg_noise_y;
      slice_cfg_prior <= cfg_prior;
    end
  end

  // Permutation
  logic       pending;
  logic [5:0] pending_stride;
  logic [5:0] pending_offset;
  logic       pause;

  assign pause = !west_busy && queue_empty && !posterior_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
      applied_stride <= 6'd1;
      applied_offset <= 6'd0;
    end else if (cfg_valid) begin
      pending <= 1'b1;
    end else if (pending && pause) begin
      pending <= 1'b0;
      applied_stride <= pending_stride;
      applied_offset <= pending_offset;
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_valid) begin
      pending_stride <= cfg_stride;
      pending_offset <= cfg_offset;
    end
  end

  // Port opening
  // The slices sample the first apply strobe one edge after it is issued and
  // need it at least three edges ahead of the first frame start. The ports
  // open two edges after the strobe and add a register of their own, so the
  // first beat reaches the slices four edges after they took the strobe.
  logic cfg_sent;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_sent <= 1'b0;
      ports_open <= 1'b0;
    end else begin
      cfg_sent <= cfg_sent || (slice_cfg_apply && clk_configured);
      ports_open <= cfg_sent && clk_configured;
    end
  end

endmodule
