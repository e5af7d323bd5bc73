// One sign lane: sign LLR of one dimension from its sample and posteriors
module dmap_sign_lane
  import dmap_pkg::*;
(
  input  logic                     clk,
  input  logic [SAMPLE_BITS-1:0]   sample_deep0,
  input  logic [SAMPLE_BITS-1:0]   sample_deep1,
  input  logic                     beat_deep,
  input  logic [2*LLR_BITS-1:0]    posterior,
  input  logic [7:0]               scale,
  output logic [LLR_BITS-1:0]      llr
);

  // Product and posterior metrics
  // The product is registered as two partial products (low four and high
  // three bits of |y|) and summed in the metric adders, because the sample
  // select and a full multiplier do not fit one cycle in RVT. Posterior terms
  // are kept as pi(a) / 64 and the metrics as halves, so no register holds
  // constant low bits. The rounding at the end is scaled to match.
  logic                   deep;
  logic [SAMPLE_BITS-1:0] sample;
  logic [6:0]             folded;
  logic signed [5:0]      upper;
  logic signed [5:0]      lower;
  logic [11:0]            product_low;
  logic [10:0]            product_high;
  logic signed [7:0]      prior_one;
  logic signed [7:0]      prior_three;
  logic signed [7:0]      prior_five;
  logic                   negative_3;
  logic                   zero_3;

  // Own copy of the deep select, to keep its fanout off the product path
  always_ff @(posedge clk) begin
    deep <= beat_deep;
  end

  assign sample = deep ? sample_deep1 : sample_deep0;
  assign folded = sample[6:0] ^ {7{sample[7]}};
  assign upper = posterior[2*LLR_BITS-1:LLR_BITS];
  assign lower = posterior[LLR_BITS-1:0];

  always_ff @(posedge clk) begin
    product_low <= 12'(scale) * 12'(folded[3:0]) + (sample[7] ? 12'(scale) : 12'd0);
    product_high <= 11'(scale) * 11'(folded[6:4]);
    prior_one <= 8'sd0 - 8'(upper);
    prior_three <= 8'sd0 - 8'(upper) - 8'(lower);
    prior_five <= 8'sd0 - 8'(lower);
    negative_3 <= sample[7];
    zero_3 <= (sample == '0);
  end

  // Metrics
  // The prior of amplitude 7 is zero, so its metric is -7P alone and the
  // largest prior is never negative.
  logic signed [18:0] low_part;
  logic signed [18:0] high_part;
  logic signed [7:0]  largest_prior_next;
  logic signed [18:0] metric_one;
  logic signed [18:0] metric_three;
  logic signed [18:0] metric_five;
  logic signed [18:0] metric_seven;
  logic [6:0]         largest_prior_4;
  logic               negative_4;
  logic               zero_4;

  assign low_part = 19'(product_low);
  assign high_part = 19'(product_high) <<< 4;

  always_comb begin
    largest_prior_next = 8'sd0;
    if (prior_one > largest_prior_next) begin
      largest_prior_next = prior_one;
    end
    if (prior_three > largest_prior_next) begin
      largest_prior_next = prior_three;
    end
    if (prior_five > largest_prior_next) begin
      largest_prior_next = prior_five;
    end
  end

  always_ff @(posedge clk) begin
    metric_one <= (19'(prior_one) <<< 5) - low_part - high_part;
    metric_three <= (19'(prior_three) <<< 5) - (low_part <<< 1) - low_part - (high_part <<< 1) - high_part;
    metric_five <= (19'(prior_five) <<< 5) - (low_part <<< 2) - low_part - (high_part <<< 2) - high_part;
    metric_seven <= low_part - (low_part <<< 3) + high_part - (high_part <<< 3);
    largest_prior_4 <= largest_prior_next[6:0];
    negative_4 <= negative_3;
    zero_4 <= zero_3;
  end

  // Largest metric
  logic signed [18:0] high_pair;
  logic signed [18:0] low_pair;
  logic signed [18:0] largest_metric;
  logic [6:0]         largest_prior_5;
  logic               negative_5;
  logic               zero_5;

  assign high_pair = (metric_seven > metric_five) ? metric_seven : metric_five;
  assign low_pair = (metric_three > metric_one) ? metric_three : metric_one;

  always_ff @(posedge clk) begin
    largest_metric <= (high_pair > low_pair) ? high_pair : low_pair;
    largest_prior_5 <= largest_prior_4;
    negative_5 <= negative_4;
    zero_5 <= zero_4;
  end

  // Round, saturate and sign
  // In these units the rounding of (D + 32) / 64 becomes (D / 2 + 16) / 32.
  logic [19:0]        difference;
  logic [14:0]        scaled;
  logic [LLR_BITS-1:0] magnitude;

  assign difference = {8'd0, largest_prior_5, 5'd0} - 20'(largest_metric) + 20'd16;
  assign scaled = 15'(difference >> 5);
  assign magnitude = (scaled > 15'd31) ? 6'd31 : scaled[LLR_BITS-1:0];

  always_ff @(posedge clk) begin
    if (zero_5) begin
      llr <= '0;
    end else if (negative_5) begin
      llr <= 6'd0 - magnitude;
    end else begin
      llr <= magnitude;
    end
  end

endmodule
