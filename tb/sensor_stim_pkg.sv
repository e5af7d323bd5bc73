// Codes that the sensor model returns at the end of a conversion
package sensor_stim_pkg;

  logic [9:0] temperature = 10'd0;
  logic [9:0] supply = 10'd0;

endpackage
