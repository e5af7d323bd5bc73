// Status crossing from clk to ring_clk. The clk side keeps sending snapshots
// of its counters and applied permutation, each as held data under a
// four-phase handshake, and the ring side copies every snapshot it is offered.
module dmap_crossing_status #(
  parameter int               WIDTH = 92,
  parameter logic [WIDTH-1:0] RESET_SNAPSHOT = '0
) (
  input  logic             clk,
  input  logic             clk_rst_n,
  input  logic [WIDTH-1:0] status,

  input  logic             ring_clk,
  input  logic             ring_rst_n,
  output logic [WIDTH-1:0] snapshot
);

  // Minimum clk reset length in clk cycles
  localparam int CLK_RESET_CYCLES = 95;

  logic             request;
  logic             acknowledge;
  logic             request_ring;
  logic             acknowledge_clk;
  logic             idle;
  logic             load;
  logic [6:0]       reset_age;
  logic             reset_aged;
  logic [WIDTH-1:0] held_status;

  // Synchronizers
  dmap_sync u_request_sync (
    .clk     (ring_clk),
    .async_in(request),
    .sync_out(request_ring)
  );

  dmap_sync u_acknowledge_sync (
    .clk     (clk),
    .async_in(acknowledge),
    .sync_out(acknowledge_clk)
  );

  // New held data waits until the clk reset has been released for its
  // minimum length, because the ring side may still answer a request from
  // before the reset and copy the held status while it does.
  always_ff @(posedge clk) begin
    if (!clk_rst_n) begin
      reset_age <= 7'd0;
      reset_aged <= 1'b0;
    end else if (!reset_aged) begin
      reset_age <= reset_age + 7'd1;
      reset_aged <= reset_age == 7'(CLK_RESET_CYCLES - 1);
    end
  end

  // Clk side
  assign idle = reset_aged && !request && !acknowledge_clk;

  // The load strobe is registered to keep the held register's wide enable
  // off the synchronizer output.
  always_ff @(posedge clk) begin
    if (!clk_rst_n) begin
      load <= 1'b0;
    end else begin
      load <= idle && !load;
    end
  end

  always_ff @(posedge clk) begin
    if (!clk_rst_n) begin
      request <= 1'b0;
    end else if (load) begin
      request <= 1'b1;
    end else if (acknowledge_clk) begin
      request <= 1'b0;
    end
  end

  // Not reset, because the ring side may still see an old request and copy
  // this register during and shortly after a clk reset.
  always_ff @(posedge clk) begin
    if (load) begin
      held_status <= status;
    end
  end

  // Ring side
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      acknowledge <= 1'b0;
      snapshot <= RESET_SNAPSHOT;
    end else if (request_ring && !acknowledge) begin
      acknowledge <= 1'b1;
      snapshot <= held_status;
    end else if (!request_ring && acknowledge) begin
      acknowledge <= 1'b0;
    end
  end

endmodule
