// Ring node, register file, sensor interface and both clock crossings
module dmap_control (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        scan_en,

  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,

  output logic        sensor_enable,
  output logic        sensor_start,
  input  logic [9:0]  sensor_temp_code,
  input  logic [9:0]  sensor_supply_code,

  input  logic        clk,
  input  logic        clk_rst_n,
  output logic        cfg_valid,
  output logic [7:0]  cfg_noise_x,
  output logic [7:0]  cfg_noise_y,
  output logic [31:0] cfg_prior,
  output logic [5:0]  cfg_stride,
  output logic [5:0]  cfg_offset,
  output logic        clk_configured,

  input  logic [15:0] cnt_unmatched,
  input  logic [15:0] cnt_missed,
  input  logic [15:0] cnt_overrun,
  input  logic [15:0] cnt_short,
  input  logic [15:0] cnt_collision,
  input  logic [5:0]  applied_stride,
  input  logic [5:0]  applied_offset
);

  // Set layouts, low to high: noise X, noise Y, priors 1 to 7, stride, offset
  // for the config set, and the five counters, stride, offset for status.
  // The stride is always odd, so its bit 0 is not carried across.
  localparam logic [58:0] CONFIG_DEFAULT = {6'd0, 5'd0, 32'd0, 8'h20, 8'h20};
  localparam logic [91:0] STATUS_DEFAULT = {6'd0, 6'd1, 80'd0};

  logic [7:0]       access_addr;
  logic             access_write;
  logic             access_read;
  logic [7:0]       access_write_data;
  logic [7:0]       access_read_data;
  logic [15:0]      fragment_count;
  logic             commit;
  logic [58:0]      committed_set;
  logic             commit_busy;
  logic             configured_ring;
  logic [58:0]      cfg_set;
  logic             sensor_write;
  logic [1:0]       sensor_write_data;
  logic             sensor_enabled;
  logic [9:0]       temp_code;
  logic [9:0]       supply_code;
  logic [91:0]      status;
  logic [91:0]      snapshot;
  logic [5:0][15:0] counters;

  dmap_ring_node u_node (
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .ring_in_data     (ring_in_data),
    .ring_in_valid    (ring_in_valid),
    .ring_out_data    (ring_out_data),
    .ring_out_valid   (ring_out_valid),
    .access_addr      (access_addr),
    .access_write     (access_write),
    .access_read      (access_read),
    .access_write_data(access_write_data),
    .access_read_data (access_read_data),
    .fragment_count   (fragment_count)
  );

  assign counters = {fragment_count, snapshot[79:0]};

  dmap_regfile u_regfile (
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .access_addr      (access_addr),
    .access_write     (access_write),
    .access_read      (access_read),
    .access_write_data(access_write_data),
    .access_read_data (access_read_data),
    .commit           (commit),
    .committed_set    (committed_set),
    .commit_busy      (commit_busy),
    .configured       (configured_ring),
    .sensor_write     (sensor_write),
    .sensor_write_data(sensor_write_data),
    .sensor_enabled   (sensor_enabled),
    .temp_code        (temp_code),
    .supply_code      (supply_code),
    .counters         (counters),
    .applied_stride   (snapshot[85:80]),
    .applied_offset   (snapshot[91:86])
  );

  dmap_sensor_interface u_sensor_interface (
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_rst_n),
    .scan_en           (scan_en),
    .control_write     (sensor_write),
    .control_data      (sensor_write_data),
    .enabled           (sensor_enabled),
    .temp_code         (temp_code),
    .supply_code       (supply_code),
    .sensor_enable     (sensor_enable),
    .sensor_start      (sensor_start),
    .sensor_temp_code  (sensor_temp_code),
    .sensor_supply_code(sensor_supply_code)
  );

  dmap_crossing_config #(
    .WIDTH    (59),
    .RESET_SET(CONFIG_DEFAULT)
  ) u_config_crossing (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .commit         (commit),
    .committed_set  (committed_set),
    .busy           (commit_busy),
    .configured_ring(configured_ring),
    .clk            (clk),
    .clk_rst_n      (clk_rst_n),
    .cfg_valid      (cfg_valid),
    .cfg_set        (cfg_set),
    .clk_configured (clk_configured)
  );

  assign cfg_noise_x = cfg_set[7:0];
  assign cfg_noise_y = cfg_set[15:8];
  assign cfg_prior = cfg_set[47:16];
  assign cfg_stride = {cfg_set[52:48], 1'b1};
  assign cfg_offset = cfg_set[58:53];

  assign status = {applied_offset, applied_stride, cnt_collision, cnt_short, cnt_overrun, cnt_missed, cnt_unmatched};

  dmap_crossing_status #(
    .WIDTH         (92),
    .RESET_SNAPSHOT(STATUS_DEFAULT)
  ) u_status_crossing (
    .clk       (clk),
    .clk_rst_n (clk_rst_n),
    .status    (status),
    .ring_clk  (ring_clk),
    .ring_rst_n(ring_rst_n),
    .snapshot  (snapshot)
  );

endmodule
