// Three-stage level synchronizer. Not reset: the far side's level is settled
// well within the minimum reset length, so the stages flush during reset.
module dmap_sync (
  input  logic clk,
  input  logic async_in,
  output logic sync_out
);

  logic stage1;
  logic stage2;
  logic stage3;

  always_ff @(posedge clk) begin
    stage1 <= async_in;
    stage2 <= stage1;
    stage3 <= stage2;
  end

  assign sync_out = stage3;

endmodule
