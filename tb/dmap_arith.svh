// Bit-exact arithmetic of both passes
class dmap_arith;

  static function int round_metric(int metric);
    int value;
    value = (metric + 32) >>> 6;
    if (value > 31) value = 31;
    if (value < -31) value = -31;
    return value;
  endfunction

  static function int max2(int first, int second);
    return (first > second) ? first : second;
  endfunction

  static function logic [11:0] amp_dimension(logic [7:0] sample, logic [7:0] noise, logic [31:0] prior);
    int magnitude;
    int product;
    int metric [4];
    int upper;
    int lower;
    logic [5:0] upper_llr;
    logic [5:0] lower_llr;
    magnitude = $signed(sample);
    if (magnitude < 0) magnitude = -magnitude;
    product = int'(noise) * magnitude;

    // metric[i] belongs to amplitude 2i+1
    for (int i = 0; i < 4; i++) begin
      int amplitude;
      amplitude = 2 * i + 1;
      metric[i] = amplitude * product - 8 * (int'(prior[8*i +: 8]) + amplitude * amplitude * int'(noise));
    end

    upper = max2(metric[3], metric[2]) - max2(metric[1], metric[0]);
    lower = max2(metric[3], metric[0]) - max2(metric[2], metric[1]);
    upper_llr = 6'(round_metric(upper));
    lower_llr = 6'(round_metric(lower));
    return {upper_llr, lower_llr};
  endfunction

  static function logic [5:0] sign_dimension(logic [7:0] sample, logic [7:0] noise, logic [11:0] posterior);
    int upper_posterior;
    int lower_posterior;
    int prior_metric [4];
    int magnitude;
    int product;
    int best;
    int best_flipped;
    int difference;
    int llr;
    upper_posterior = $signed(posterior[11:6]);
    lower_posterior = $signed(posterior[5:0]);
    magnitude = $signed(sample);
    if (magnitude < 0) magnitude = -magnitude;
    product = int'(noise) * magnitude;

    // Gray bits (upper, lower): 1 -> 10, 3 -> 11, 5 -> 01, 7 -> 00
    prior_metric[0] = -64 * upper_posterior;
    prior_metric[1] = -64 * (upper_posterior + lower_posterior);
    prior_metric[2] = -64 * lower_posterior;
    prior_metric[3] = 0;

    best = prior_metric[0];
    best_flipped = prior_metric[0] - 2 * product;
    for (int i = 1; i < 4; i++) begin
      best = max2(best, prior_metric[i]);
      best_flipped = max2(best_flipped, prior_metric[i] - 2 * (2 * i + 1) * product);
    end
    difference = best - best_flipped;
    llr = (difference + 32) >>> 6;
    if (llr > 31) llr = 31;
    if ($signed(sample) < 0) llr = -llr;
    if (sample == 8'd0) llr = 0;
    return 6'(llr);
  endfunction

  // Dimension d of the top is byte d of sym_data in every bus layout
  static function logic [7:0] noise_of(int dimension, settings_t settings);
    return (dimension % 4 < 2) ? settings.noise_x : settings.noise_y;
  endfunction

  static function logic [767:0] amp_beat(logic [511:0] samples, settings_t settings);
    logic [767:0] result;
    for (int d = 0; d < 64; d++) begin
      result[12*d +: 12] = amp_dimension(samples[8*d +: 8], noise_of(d, settings), settings.prior);
    end
    return result;
  endfunction

  static function logic [383:0] sign_beat(logic [511:0] samples, settings_t settings, logic [767:0] posteriors);
    logic [383:0] result;
    for (int d = 0; d < 64; d++) begin
      result[6*d +: 6] = sign_dimension(samples[8*d +: 8], noise_of(d, settings), posteriors[12*d +: 12]);
    end
    return result;
  endfunction

  static function int decoder_order(permutation_t permutation, int beat);
    return (int'(permutation.stride) * beat + int'(permutation.offset)) % 64;
  endfunction

endclass
