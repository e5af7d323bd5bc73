// Reset synchronizer. The pin is sampled like any asynchronous input and the
// domain sees a synchronous reset three edges later. In test mode the pin
// drives the reset directly, so scan controls it.
module dmap_reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic stage1;
  logic stage2;
  logic stage3;

  always_ff @(posedge clk) begin
    stage1 <= rst_pin_n;
    stage2 <= stage1;
    stage3 <= stage2;
  end

  assign rst_sync_n = test_mode ? rst_pin_n : stage3;

endmodule
