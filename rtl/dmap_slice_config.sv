// Noise scales and priors of the slice. An apply strobe loads a pending set,
// whose cost terms c(a) / 8 = -(q(a) + a * a * s) are registered one cycle
// later and armed the cycle after. The armed set replaces the active one at
// the first input frame start that is sampled at least three edges after the
// strobe, so every frame runs on one set. Until then the previous set stays
// active.
module dmap_slice_config (
  input  logic              clk,
  input  logic              reset_n,
  input  logic              apply,
  input  logic [7:0]        noise_x,
  input  logic [7:0]        noise_y,
  input  logic [31:0]       prior,
  input  logic              frame_start_beat,
  output logic [7:0]        active_x,
  output logic [7:0]        active_y,
  output logic [7:0]        start_x,
  output logic [7:0]        start_y,
  output logic [3:0][14:0]  cost_x,
  output logic [3:0][14:0]  cost_y
);

  // Costs are kept in units of 8 and stay within 255 + 49 * 255 = 12750,
  // so 15 signed bits hold them.
  function automatic logic [3:0][14:0] costs(input logic [7:0] noise, input logic [31:0] penalty);
    logic [3:0][14:0] result;
    result[0] = 15'd0 - 15'(penalty[7:0]) - 15'(noise);
    result[1] = 15'd0 - 15'(penalty[15:8]) - 15'd9 * 15'(noise);
    result[2] = 15'd0 - 15'(penalty[23:16]) - 15'd25 * 15'(noise);
    result[3] = 15'd0 - 15'(penalty[31:24]) - 15'd49 * 15'(noise);
    return result;
  endfunction

  // Pending set
  logic [7:0]       pending_x;
  logic [7:0]       pending_y;
  logic [31:0]      pending_prior;
  logic [3:0][14:0] pending_cost_x;
  logic [3:0][14:0] pending_cost_y;

  always_ff @(posedge clk) begin
    if (apply) begin
      pending_x <= noise_x;
      pending_y <= noise_y;
      pending_prior <= prior;
    end
    pending_cost_x <= costs(pending_x, pending_prior);
    pending_cost_y <= costs(pending_y, pending_prior);
  end

  // Armed set
  // The newest set whose costs are ready. It stays armed, costs included,
  // while a later apply is still being costed, so a frame start in those
  // edges takes it and not the older active set.
  logic             loaded;
  logic             costed;
  logic             armed;
  logic             armed_next;
  logic             framed;
  logic             switch_now;
  logic [7:0]       armed_x;
  logic [7:0]       armed_y;
  logic [7:0]       armed_x_next;
  logic [7:0]       armed_y_next;
  logic [3:0][14:0] armed_cost_x;
  logic [3:0][14:0] armed_cost_y;

  // Until the first frame start after reset, an armed set becomes active at
  // once, so beats outside a frame use the reloaded set.
  assign switch_now = armed & (frame_start_beat | ~framed);

  always_comb begin
    if (!reset_n) begin
      armed_next = 1'b0;
    end else begin
      armed_next = costed | (armed & ~switch_now);
    end
  end

  assign armed_x_next = costed ? pending_x : armed_x;
  assign armed_y_next = costed ? pending_y : armed_y;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      loaded <= 1'b0;
      costed <= 1'b0;
      framed <= 1'b0;
    end else begin
      loaded <= apply;
      costed <= loaded & ~apply;
      framed <= framed | frame_start_beat;
    end
    armed <= armed_next;
  end

  always_ff @(posedge clk) begin
    armed_x <= armed_x_next;
    armed_y <= armed_y_next;
    if (costed) begin
      armed_cost_x <= pending_cost_x;
      armed_cost_y <= pending_cost_y;
    end
  end

  // Active set
  logic [7:0] active_x_next;
  logic [7:0] active_y_next;

  always_comb begin
    active_x_next = active_x;
    active_y_next = active_y;
    if (!reset_n) begin
      active_x_next = '0;
      active_y_next = '0;
    end else if (switch_now) begin
      active_x_next = armed_x;
      active_y_next = armed_y;
    end
  end

  always_ff @(posedge clk) begin
    active_x <= active_x_next;
    active_y <= active_y_next;
    if (!reset_n) begin
      cost_x <= '0;
      cost_y <= '0;
    end else if (switch_now) begin
      cost_x <= armed_cost_x;
      cost_y <= armed_cost_y;
    end
  end

  // Scales for a frame start beat
  // A frame start beat runs its product in the cycle in which the set
  // switches. These registers hold the scales it would take, computed one
  // cycle ahead, so the lanes only choose between two registers.
  always_ff @(posedge clk) begin
    start_x <= armed_next ? armed_x_next : active_x_next;
    start_y <= armed_next ? armed_y_next : active_y_next;
  end

endmodule
