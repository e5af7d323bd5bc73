// Error counters of the clk domain, read over the ring through the status snapshot
module dmap_status
  import dmap_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              unmatched_event,
  input  logic              missed_event,
  input  logic              overrun_event,
  input  logic              short_event,
  input  logic [SLICES-1:0] slice_collision,
  output logic [15:0]       cnt_unmatched,
  output logic [15:0]       cnt_missed,
  output logic [15:0]       cnt_overrun,
  output logic [15:0]       cnt_short,
  output logic [15:0]       cnt_collision
);

  // The slices see the same beats, so a collision usually shows in all four
  // in the same cycle. It is counted once per cycle.
  logic collision_event;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      collision_event <= 1'b0;
    end else begin
      collision_event <= |slice_collision;
    end
  end

  dmap_status_counter u_unmatched (
    .clk        (clk),
    .rst_n      (rst_n),
    .event_pulse(unmatched_event),
    .count      (cnt_unmatched)
  );

  dmap_status_counter u_missed (
    .clk        (clk),
    .rst_n      (rst_n),
    .event_pulse(missed_event),
    .count      (cnt_missed)
  );

  dmap_status_counter u_overrun (
    .clk        (clk),
    .rst_n      (rst_n),
    .event_pulse(overrun_event),
    .count      (cnt_overrun)
  );

  dmap_status_counter u_short (
    .clk        (clk),
    .rst_n      (rst_n),
    .event_pulse(short_event),
    .count      (cnt_short)
  );

  dmap_status_counter u_collision (
    .clk        (clk),
    .rst_n      (rst_n),
    .event_pulse(collision_event),
    .count      (cnt_collision)
  );

endmodule
