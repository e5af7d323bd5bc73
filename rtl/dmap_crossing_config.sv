// Configuration crossing from ring_clk to clk. The ring side holds the
// committed set in a register that is never reset and raises a four-phase
// request, the clk side copies the set when it sees the request and answers
// with an acknowledge. Transfers start on COMMIT, or on a reload request that
// the clk side raises once it is out of reset and keeps until a transfer
// requested after its reset has landed. That transfer takes the newest
// committed set, so COMMITs written during a clk reset land with the reload.
module dmap_crossing_config #(
  parameter int               WIDTH = 59,
  parameter logic [WIDTH-1:0] RESET_SET = '0
) (
  input  logic             ring_clk,
  input  logic             ring_rst_n,
  input  logic             commit,
  input  logic [WIDTH-1:0] committed_set,
  output logic             busy,
  output logic             configured_ring,

  input  logic             clk,
  input  logic             clk_rst_n,
  output logic             cfg_valid,
  output logic [WIDTH-1:0] cfg_set,
  output logic             clk_configured
);

  // Minimum ring reset length in ring cycles
  localparam int RING_RESET_CYCLES = 8;

  logic             request;
  logic             acknowledge;
  logic             request_clk;
  logic             acknowledge_ring;
  logic             reload_request;
  logic             reload_ring;
  logic             request_seen_low;
  logic             commit_pending;
  logic             reload;
  logic             idle;
  logic             start;
  logic [2:0]       reset_age;
  logic             reset_aged;
  logic [WIDTH-1:0] held_set;

  // Synchronizers
  dmap_sync u_request_sync (
    .clk     (clk),
    .async_in(request),
    .sync_out(request_clk)
  );

  dmap_sync u_acknowledge_sync (
    .clk     (ring_clk),
    .async_in(acknowledge),
    .sync_out(acknowledge_ring)
  );

  dmap_sync u_reload_sync (
    .clk     (ring_clk),
    .async_in(reload_request),
    .sync_out(reload_ring)
  );

  dmap_sync u_configured_sync (
    .clk     (ring_clk),
    .async_in(clk_configured),
    .sync_out(configured_ring)
  );

  // New held data waits until the ring reset has been released for its
  // minimum length, because the clk side may still answer a request from
  // before the reset and copy the held set while it does.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      reset_age <= 3'd0;
      reset_aged <= 1'b0;
    end else if (!reset_aged) begin
      reset_age <= reset_age + 3'd1;
      reset_aged <= reset_age == 3'(RING_RESET_CYCLES - 1);
    end
  end

  // Ring side
  assign reload = reload_ring;
  assign idle = !request && !acknowledge_ring;
  // While the clk side is unconfigured a COMMIT waits for the reload, which
  // carries the newest committed set.
  assign start = idle && reset_aged && (reload || (commit_pending && configured_ring));
  assign busy = commit_pending || request || acknowledge_ring;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      commit_pending <= 1'b0;
    end else if (commit) begin
      commit_pending <= 1'b1;
    end else if (start) begin
      commit_pending <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      request <= 1'b0;
    end else if (start) begin
      request <= 1'b1;
    end else if (acknowledge_ring) begin
      request <= 1'b0;
    end
  end

  // Not reset, because the clk side may still see an old request and copy
  // this register during and shortly after a ring reset.
  always_ff @(posedge ring_clk) begin
    if (start) begin
      held_set <= committed_set;
    end
  end

  // Clk side
  // A request that is already up when the reset ends was raised before it,
  // possibly with an older set. It is answered and applied, but only a
  // request that rose after the reset configures the clk side.
  always_ff @(posedge clk) begin
    if (!clk_rst_n) begin
      acknowledge <= 1'b0;
      cfg_valid <= 1'b0;
      clk_configured <= 1'b0;
      reload_request <= 1'b0;
      request_seen_low <= 1'b0;
      cfg_set <= RESET_SET;
    end else begin
      cfg_valid <= 1'b0;
      reload_request <= !clk_configured;
      if (!request_clk) begin
        request_seen_low <= 1'b1;
      end
      if (request_clk && !acknowledge) begin
        acknowledge <= 1'b1;
        cfg_valid <= 1'b1;
        clk_configured <= clk_configured || request_seen_low;
        cfg_set <= held_set;
      end else if (!request_clk && acknowledge) begin
        acknowledge <= 1'b0;
      end
    end
  end

endmodule
