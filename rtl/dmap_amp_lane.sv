// One amplitude lane: LLRs of the two amplitude bits of one dimension
module dmap_amp_lane
  import dmap_pkg::*;
(
  input  logic                     clk,
  input  logic [SAMPLE_BITS-1:0]   sample,
  input  logic                     frame_start,
  input  logic [7:0]               start_scale,
  input  logic [7:0]               active_scale,
  input  logic [3:0][14:0]         cost,
  output logic [2*LLR_BITS-1:0]    llr
);

  // Product
  // The magnitude is folded into the multiplier as ~y plus one extra row of
  // scale, to avoid an incrementer in front of the slowest stage. The product
  // is registered as two partial products (low four and high three bits of
  // |y|) and summed in the metric adders, to keep this stage short.
  logic [7:0]  scale;
  logic [6:0]  folded;
  logic [11:0] product_low;
  logic [10:0] product_high;

  assign scale = frame_start ? start_scale : active_scale;
  assign folded = sample[6:0] ^ {7{sample[7]}};

  always_ff @(posedge clk) begin
    product_low <= 12'(scale) * 12'(folded[3:0]) + (sample[7] ? 12'(scale) : 12'd0);
    product_high <= 11'(scale) * 11'(folded[6:4]);
  end

  // Metrics
  logic signed [14:0] cost_one;
  logic signed [14:0] cost_three;
  logic signed [14:0] cost_five;
  logic signed [14:0] cost_seven;
  logic signed [18:0] low_part;
  logic signed [18:0] high_part;
  logic signed [18:0] metric_one;
  logic signed [18:0] metric_three;
  logic signed [18:0] metric_five;
  logic signed [18:0] metric_seven;

  assign cost_one = cost[0];
  assign cost_three = cost[1];
  assign cost_five = cost[2];
  assign cost_seven = cost[3];
  assign low_part = 19'(product_low);
  assign high_part = 19'(product_high) <<< 4;

  always_ff @(posedge clk) begin
    metric_one <= low_part + high_part + (19'(cost_one) <<< 3);
    metric_three <= (low_part <<< 1) + low_part + (high_part <<< 1) + high_part + (19'(cost_three) <<< 3);
    metric_five <= (low_part <<< 2) + low_part + (high_part <<< 2) + high_part + (19'(cost_five) <<< 3);
    metric_seven <= (low_part <<< 3) - low_part + (high_part <<< 3) - high_part + (19'(cost_seven) <<< 3);
  end

  // Maxima
  logic signed [18:0] upper_zero;
  logic signed [18:0] upper_one;
  logic signed [18:0] lower_zero;
  logic signed [18:0] lower_one;

  always_ff @(posedge clk) begin
    upper_zero <= (metric_seven > metric_five) ? metric_seven : metric_five;
    upper_one <= (metric_three > metric_one) ? metric_three : metric_one;
    lower_zero <= (metric_seven > metric_one) ? metric_seven : metric_one;
    lower_one <= (metric_five > metric_three) ? metric_five : metric_three;
  end

  // Round and saturate
  function automatic logic [LLR_BITS-1:0] round_saturate(
    input logic signed [18:0] zero_metric,
    input logic signed [18:0] one_metric
  );
    logic signed [20:0] difference;
    logic signed [14:0] scaled;
    difference = 21'(zero_metric) - 21'(one_metric) + 21'sd32;
    scaled = 15'(difference >>> 6);
    if (scaled > 15'sd31) begin
      return 6'sd31;
    end
    if (scaled < -15'sd31) begin
      return -6'sd31;
    end
    return scaled[LLR_BITS-1:0];
  endfunction

  always_ff @(posedge clk) begin
    llr <= {round_saturate(upper_zero, upper_one), round_saturate(lower_zero, lower_one)};
  end

endmodule
