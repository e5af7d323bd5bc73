// Saturating 16-bit event counter
module dmap_status_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        event_pulse,
  output logic [15:0] count
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else if (event_pulse && count != 16'hFFFF) begin
      count <= count + 16'd1;
    end
  end

endmodule
