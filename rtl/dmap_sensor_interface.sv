// Control and code registers placed beside the on-die sensor pins
module dmap_sensor_interface (
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  input  logic       scan_en,

  input  logic       control_write,
  input  logic [1:0] control_data,
  output logic       enabled,
  output logic [9:0] temp_code,
  output logic [9:0] supply_code,

  output logic       sensor_enable,
  output logic       sensor_start,
  input  logic [9:0] sensor_temp_code,
  input  logic [9:0] sensor_supply_code
);

  logic start_pulse;

  // Enable and start
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      enabled <= 1'b0;
      start_pulse <= 1'b0;
    end else begin
      start_pulse <= control_write && control_data[1];
      if (control_write) begin
        enabled <= control_data[0];
      end
    end
  end

  assign sensor_enable = enabled;

  // Shifting scan data through the start register would fire conversions at
  // random, so the start pin is held low while scan_en is high.
  assign sensor_start = start_pulse && !scan_en;

  // Code capture
  always_ff @(posedge ring_clk) begin
    temp_code <= sensor_temp_code;
    supply_code <= sensor_supply_code;
  end

endmodule
