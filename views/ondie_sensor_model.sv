// Behavioural model of the on-die sensor for simulation
module ondie_sensor (
  input  logic       clk,
  input  logic       enable,
  input  logic       start,
  output logic [9:0] temp_code,
  output logic [9:0] supply_code
);

  logic [3:0] cycles_left;

  always_ff @(posedge clk) begin
    if (!enable) begin
      cycles_left <= 4'd0;
      temp_code <= 10'd0;
      supply_code <= 10'd0;
    end else if (start) begin
      cycles_left <= 4'd8;
    end else if (cycles_left != 4'd0) begin
      cycles_left <= cycles_left - 4'd1;
      if (cycles_left == 4'd1) begin
        temp_code <= sensor_stim_pkg::temperature;
        supply_code <= sensor_stim_pkg::supply;
      end
    end
  end

endmodule
