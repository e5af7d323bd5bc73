// Spine registers at the east end and the port registers of the east strip
module dmap_east_port
  import dmap_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 ports_open,
  input  logic [AMP_BITS-1:0]  post_llr,
  input  logic                 post_valid,
  input  logic                 post_frame_start,
  output logic [AMP_BITS-1:0]  east_data,
  output logic                 east_valid,
  output logic                 east_frame_start,
  input  logic [AMP_BITS-1:0]  slice_amp_llr,
  input  logic                 slice_amp_valid,
  input  logic                 slice_amp_frame_start,
  input  logic [SIGN_BITS-1:0] slice_sign_llr,
  input  logic                 slice_sign_valid,
  input  logic                 slice_sign_frame_start,
  output logic [AMP_BITS-1:0]  amp_llr,
  output logic                 amp_valid,
  output logic                 amp_frame_start,
  output logic [SIGN_BITS-1:0] sign_llr,
  output logic                 sign_valid,
  output logic                 sign_frame_start
);

  // Posterior input registers
  logic open;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open <= 1'b0;
      east_valid <= 1'b0;
      east_frame_start <= 1'b0;
    end else begin
      open <= ports_open;
      east_valid <= post_valid && open;
      east_frame_start <= post_valid && post_frame_start && open;
    end
  end

  always_ff @(posedge clk) begin
    east_data <= post_llr;
  end

  // Spine registers at the east end
  logic [AMP_BITS-1:0]  spine_amp_llr;
  logic                 spine_amp_valid;
  logic                 spine_amp_frame_start;
  logic [SIGN_BITS-1:0] spine_sign_llr;
  logic                 spine_sign_valid;
  logic                 spine_sign_frame_start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spine_amp_valid <= 1'b0;
      spine_amp_frame_start <= 1'b0;
      spine_sign_valid <= 1'b0;
      spine_sign_frame_start <= 1'b0;
    end else begin
      spine_amp_valid <= slice_amp_valid;
      spine_amp_frame_start <= slice_amp_frame_start;
      spine_sign_valid <= slice_sign_valid;
      spine_sign_frame_start <= slice_sign_frame_start;
    end
  end

  always_ff @(posedge clk) begin
    spine_amp_llr <= slice_amp_llr;
    spine_sign_llr <= slice_sign_llr;
  end

  // Output registers beside the pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      amp_valid <= 1'b0;
      amp_frame_start <= 1'b0;
      sign_valid <= 1'b0;
      sign_frame_start <= 1'b0;
    end else begin
      amp_valid <= spine_amp_valid;
      amp_frame_start <= spine_amp_frame_start;
      sign_valid <= spine_sign_valid;
      sign_frame_start <= spine_sign_frame_start;
    end
  end

  always_ff @(posedge clk) begin
    amp_llr <= spine_amp_llr;
    sign_llr <= spine_sign_llr;
  end

endmodule
