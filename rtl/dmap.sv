// Sanetsch-DMAP top: four slices on a spine with the reorder buffer, the
// register ring node and the on-die sensor
module dmap
  import dmap_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   ring_clk,
  input  logic                   ring_rst_n,
  input  logic [SYM_BITS-1:0]    sym_data,
  input  logic                   sym_valid,
  input  logic                   sym_frame_start,
  output logic [AMP_BITS-1:0]    amp_llr,
  output logic                   amp_valid,
  output logic                   amp_frame_start,
  output logic [SIGN_BITS-1:0]   sign_llr,
  output logic                   sign_valid,
  output logic                   sign_frame_start,
  input  logic [AMP_BITS-1:0]    post_llr,
  input  logic                   post_valid,
  input  logic                   post_frame_start,
  input  logic [7:0]             ring_in_data,
  input  logic                   ring_in_valid,
  output logic [7:0]             ring_out_data,
  output logic                   ring_out_valid,
  input  logic                   scan_en,
  input  logic                   test_mode,
  // The top's own chains are stitched after placement.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [SCAN_CHAINS-1:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // Resets
  logic clk_rst_n;
  logic ring_rst_sync_n;

  dmap_reset_sync u_rst_sync_clk (
    .clk       (clk),
    .rst_pin_n (rst_n),
    .test_mode (test_mode),
    .rst_sync_n(clk_rst_n)
  );

  dmap_reset_sync u_rst_sync_ring (
    .clk       (ring_clk),
    .rst_pin_n (ring_rst_n),
    .test_mode (test_mode),
    .rst_sync_n(ring_rst_sync_n)
  );

  // One register per slice keeps the reset tree of each slice local.
  logic [SLICES-1:0] slice_rst_n;

  always_ff @(posedge clk) begin
    slice_rst_n <= {SLICES{clk_rst_n}};
  end

  // Ring node, registers, crossings and sensor
  logic        cfg_valid;
  logic [7:0]  cfg_noise_x;
  logic [7:0]  cfg_noise_y;
  logic [31:0] cfg_prior;
  logic [5:0]  cfg_stride;
  logic [5:0]  cfg_offset;
  logic        clk_configured;
  logic [15:0] cnt_unmatched;
  logic [15:0] cnt_missed;
  logic [15:0] cnt_overrun;
  logic [15:0] cnt_short;
  logic [15:0] cnt_collision;
  logic [5:0]  applied_stride;
  logic [5:0]  applied_offset;
  logic        sensor_enable;
  logic        sensor_start;
  logic [9:0]  sensor_temp_code;
  logic [9:0]  sensor_supply_code;

  dmap_control u_control (
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_rst_sync_n),
    .scan_en           (scan_en),
    .ring_in_data      (ring_in_data),
    .ring_in_valid     (ring_in_valid),
    .ring_out_data     (ring_out_data),
    .ring_out_valid    (ring_out_valid),
    .sensor_enable     (sensor_enable),
    .sensor_start      (sensor_start),
    .sensor_temp_code  (sensor_temp_code),
    .sensor_supply_code(sensor_supply_code),
    .clk               (clk),
    .clk_rst_n         (clk_rst_n),
    .cfg_valid         (cfg_valid),
    .cfg_noise_x       (cfg_noise_x),
    .cfg_noise_y       (cfg_noise_y),
    .cfg_prior         (cfg_prior),
    .cfg_stride        (cfg_stride),
    .cfg_offset        (cfg_offset),
    .clk_configured    (clk_configured),
    .cnt_unmatched     (cnt_unmatched),
    .cnt_missed        (cnt_missed),
    .cnt_overrun       (cnt_overrun),
    .cnt_short         (cnt_short),
    .cnt_collision     (cnt_collision),
    .applied_stride    (applied_stride),
    .applied_offset    (applied_offset)
  );

  ondie_sensor u_sensor (
    .clk        (ring_clk),
    .enable     (sensor_enable),
    .start      (sensor_start),
    .temp_code  (sensor_temp_code),
    .supply_code(sensor_supply_code)
  );

  // Applied configuration
  logic        slice_cfg_apply;
  logic [7:0]  slice_cfg_noise_x;
  logic [7:0]  slice_cfg_noise_y;
  logic [31:0] slice_cfg_prior;
  logic        ports_open;
  logic        west_busy;
  logic        queue_empty;
  logic        posterior_busy;

  dmap_spine_config u_config (
    .clk              (clk),
    .rst_n            (clk_rst_n),
    .cfg_valid        (cfg_valid),
    .cfg_noise_x      (cfg_noise_x),
    .cfg_noise_y      (cfg_noise_y),
    .cfg_prior        (cfg_prior),
    .cfg_stride       (cfg_stride),
    .cfg_offset       (cfg_offset),
    .clk_configured   (clk_configured),
    .west_busy        (west_busy),
    .queue_empty      (queue_empty),
    .posterior_busy   (posterior_busy),
    .slice_cfg_apply  (slice_cfg_apply),
    .slice_cfg_noise_x(slice_cfg_noise_x),
    .slice_cfg_noise_y(slice_cfg_noise_y),
    .slice_cfg_prior  (slice_cfg_prior),
    .applied_stride   (applied_stride),
    .applied_offset   (applied_offset),
    .ports_open       (ports_open)
  );

  // West port
  logic [SYM_BITS-1:0] west_data;
  logic                west_valid;
  logic                west_frame_start;
  logic                frame_done;
  logic [1:0]          frame_slot;

  dmap_west_port u_west (
    .clk             (clk),
    .rst_n           (clk_rst_n),
    .ports_open      (ports_open),
    .sym_data        (sym_data),
    .sym_valid       (sym_valid),
    .sym_frame_start (sym_frame_start),
    .west_data       (west_data),
    .west_valid      (west_valid),
    .west_frame_start(west_frame_start),
    .frame_done      (frame_done),
    .frame_slot      (frame_slot),
    .busy            (west_busy)
  );

  // Outstanding frames
  logic       accept;
  logic       head_open;
  logic [4:0] head_lateness;
  logic [1:0] head_slot;
  logic [5:0] head_stride;
  logic [5:0] head_offset;
  logic       missed_event;

  dmap_frame_queue u_queue (
    .clk         (clk),
    .rst_n       (clk_rst_n),
    .push        (frame_done),
    .push_slot   (frame_slot),
    .push_stride (applied_stride),
    .push_offset (applied_offset),
    .pop         (accept),
    .head_open   (head_open),
    .head_lateness(head_lateness),
    .head_slot   (head_slot),
    .head_stride (head_stride),
    .head_offset (head_offset),
    .empty       (queue_empty),
    .missed_event(missed_event)
  );

  // East port and strip
  logic [AMP_BITS-1:0]  east_data;
  logic                 east_valid;
  logic                 east_frame_start;
  logic [AMP_BITS-1:0]  slice_amp_llr;
  logic [SLICES-1:0]    slice_amp_valid;
  logic [SLICES-1:0]    slice_amp_frame_start;
  logic [SIGN_BITS-1:0] slice_sign_llr;
  logic [SLICES-1:0]    slice_sign_valid;
  logic [SLICES-1:0]    slice_sign_frame_start;

  dmap_east_port u_east (
    .clk                   (clk),
    .rst_n                 (clk_rst_n),
    .ports_open            (ports_open),
    .post_llr              (post_llr),
    .post_valid            (post_valid),
    .post_frame_start      (post_frame_start),
    .east_data             (east_data),
    .east_valid            (east_valid),
    .east_frame_start      (east_frame_start),
    .slice_amp_llr         (slice_amp_llr),
    .slice_amp_valid       (slice_amp_valid[0]),
    .slice_amp_frame_start (slice_amp_frame_start[0]),
    .slice_sign_llr        (slice_sign_llr),
    .slice_sign_valid      (slice_sign_valid[0]),
    .slice_sign_frame_start(slice_sign_frame_start[0]),
    .amp_llr               (amp_llr),
    .amp_valid             (amp_valid),
    .amp_frame_start       (amp_frame_start),
    .sign_llr              (sign_llr),
    .sign_valid            (sign_valid),
    .sign_frame_start      (sign_frame_start)
  );

  // Reorder buffer
  logic                unmatched_event;
  logic                overrun_event;
  logic                short_event;
  logic [1:0]          mem_enable;
  logic [1:0]          mem_write;
  logic [1:0][5:0]     mem_address;
  logic                post_valid_to_slices;
  logic                post_frame_start_to_slices;
  logic [1:0]          post_slot_to_slices;
  logic [5:0]          post_beat_to_slices;
  logic [AMP_BITS-1:0] posterior;

  dmap_reorder_control u_reorder (
    .clk             (clk),
    .rst_n           (clk_rst_n),
    .east_valid      (east_valid),
    .east_frame_start(east_frame_start),
    .head_open       (head_open),
    .head_lateness   (head_lateness),
    .head_slot       (head_slot),
    .head_stride     (head_stride),
    .head_offset     (head_offset),
    .accept          (accept),
    .writing         (posterior_busy),
    .mem_enable      (mem_enable),
    .mem_write       (mem_write),
    .mem_address     (mem_address),
    .post_valid      (post_valid_to_slices),
    .post_frame_start(post_frame_start_to_slices),
    .post_slot       (post_slot_to_slices),
    .post_beat       (post_beat_to_slices),
    .unmatched_event (unmatched_event),
    .overrun_event   (overrun_event),
    .short_event     (short_event)
  );

  // Column c holds posterior bits 256c to 256c+255. The columns do not line
  // up with the slices, and column 1 carries the top of slice 1 and the
  // bottom of slice 2.
  dmap_reorder_column u_col0 (
    .clk        (clk),
    .rst_n      (clk_rst_n),
    .scan_en    (scan_en),
    .east_valid (east_valid),
    .east_data  (east_data[255:0]),
    .mem_enable (mem_enable),
    .mem_write  (mem_write),
    .mem_address(mem_address),
    .read_data  (posterior[255:0])
  );

  dmap_reorder_column u_col1 (
    .clk        (clk),
    .rst_n      (clk_rst_n),
    .scan_en    (scan_en),
    .east_valid (east_valid),
    .east_data  (east_data[511:256]),
    .mem_enable (mem_enable),
    .mem_write  (mem_write),
    .mem_address(mem_address),
    .read_data  (posterior[511:256])
  );

  dmap_reorder_column u_col2 (
    .clk        (clk),
    .rst_n      (clk_rst_n),
    .scan_en    (scan_en),
    .east_valid (east_valid),
    .east_data  (east_data[767:512]),
    .mem_enable (mem_enable),
    .mem_write  (mem_write),
    .mem_address(mem_address),
    .read_data  (posterior[767:512])
  );

  // Slices
  // The slices are identical and see the same control, so slice 0's valid
  // and frame start stand for all four.
  logic [SLICES-1:0] slice_collision;

  dmap_slice u_slice0 (
    .clk             (clk),
    .rst_n           (slice_rst_n[0]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[7:0]),
    .scan_out        (scan_out[7:0]),
    .sym_data        (west_data[127:0]),
    .sym_valid       (west_valid),
    .sym_frame_start (west_frame_start),
    .amp_llr         (slice_amp_llr[191:0]),
    .amp_valid       (slice_amp_valid[0]),
    .amp_frame_start (slice_amp_frame_start[0]),
    .post_valid      (post_valid_to_slices),
    .post_frame_start(post_frame_start_to_slices),
    .post_slot       (post_slot_to_slices),
    .post_beat       (post_beat_to_slices),
    .post_llr        (posterior[191:0]),
    .sign_llr        (slice_sign_llr[95:0]),
    .sign_valid      (slice_sign_valid[0]),
    .sign_frame_start(slice_sign_frame_start[0]),
    .cfg_noise_x     (slice_cfg_noise_x),
    .cfg_noise_y     (slice_cfg_noise_y),
    .cfg_prior       (slice_cfg_prior),
    .cfg_apply       (slice_cfg_apply),
    .err_collision   (slice_collision[0])
  );

  dmap_slice u_slice1 (
    .clk             (clk),
    .rst_n           (slice_rst_n[1]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[15:8]),
    .scan_out        (scan_out[15:8]),
    .sym_data        (west_data[255:128]),
    .sym_valid       (west_valid),
    .sym_frame_start (west_frame_start),
    .amp_llr         (slice_amp_llr[383:192]),
    .amp_valid       (slice_amp_valid[1]),
    .amp_frame_start (slice_amp_frame_start[1]),
    .post_valid      (post_valid_to_slices),
    .post_frame_start(post_frame_start_to_slices),
    .post_slot       (post_slot_to_slices),
    .post_beat       (post_beat_to_slices),
    .post_llr        (posterior[383:192]),
    .sign_llr        (slice_sign_llr[191:96]),
    .sign_valid      (slice_sign_valid[1]),
    .sign_frame_start(slice_sign_frame_start[1]),
    .cfg_noise_x     (slice_cfg_noise_x),
    .cfg_noise_y     (slice_cfg_noise_y),
    .cfg_prior       (slice_cfg_prior),
    .cfg_apply       (slice_cfg_apply),
    .err_collision   (slice_collision[1])
  );

  dmap_slice u_slice2 (
    .clk             (clk),
    .rst_n           (slice_rst_n[2]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[23:16]),
    .scan_out        (scan_out[23:16]),
    .sym_data        (west_data[383:256]),
    .sym_valid       (west_valid),
    .sym_frame_start (west_frame_start),
    .amp_llr         (slice_amp_llr[575:384]),
    .amp_valid       (slice_amp_valid[2]),
    .amp_frame_start (slice_amp_frame_start[2]),
    .post_valid      (post_valid_to_slices),
    .post_frame_start(post_frame_start_to_slices),
    .post_slot       (post_slot_to_slices),
    .post_beat       (post_beat_to_slices),
    .post_llr        (posterior[575:384]),
    .sign_llr        (slice_sign_llr[287:192]),
    .sign_valid      (slice_sign_valid[2]),
    .sign_frame_start(slice_sign_frame_start[2]),
    .cfg_noise_x     (slice_cfg_noise_x),
    .cfg_noise_y     (slice_cfg_noise_y),
    .cfg_prior       (slice_cfg_prior),
    .cfg_apply       (slice_cfg_apply),
    .err_collision   (slice_collision[2])
  );

  dmap_slice u_slice3 (
    .clk             (clk),
    .rst_n           (slice_rst_n[3]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[31:24]),
    .scan_out        (scan_out[31:24]),
    .sym_data        (west_data[511:384]),
    .sym_valid       (west_valid),
    .sym_frame_start (west_frame_start),
    .amp_llr         (slice_amp_llr[767:576]),
    .amp_valid       (slice_amp_valid[3]),
    .amp_frame_start (slice_amp_frame_start[3]),
    .post_valid      (post_valid_to_slices),
    .post_frame_start(post_frame_start_to_slices),
    .post_slot       (post_slot_to_slices),
    .post_beat       (post_beat_to_slices),
    .post_llr        (posterior[767:576]),
    .sign_llr        (slice_sign_llr[383:288]),
    .sign_valid      (slice_sign_valid[3]),
    .sign_frame_start(slice_sign_frame_start[3]),
    .cfg_noise_x     (slice_cfg_noise_x),
    .cfg_noise_y     (slice_cfg_noise_y),
    .cfg_prior       (slice_cfg_prior),
    .cfg_apply       (slice_cfg_apply),
    .err_collision   (slice_collision[3])
  );

  // Error counters
  dmap_status u_status (
    .clk            (clk),
    .rst_n          (clk_rst_n),
    .unmatched_event(unmatched_event),
    .missed_event   (missed_event),
    .overrun_event  (overrun_event),
    .short_event    (short_event),
    .slice_collision(slice_collision),
    .cnt_unmatched  (cnt_unmatched),
    .cnt_missed     (cnt_missed),
    .cnt_overrun    (cnt_overrun),
    .cnt_short      (cnt_short),
    .cnt_collision  (cnt_collision)
  );

  // Checks
  // From a random power-up state the synchronized reset is itself random
  // until the pin's level has passed the synchronizer, so the checks wait
  // until it has been low at eight edges. Only the checks read this counter,
  // and synthesis drops it.
  logic [3:0] reset_low_edges = 4'd0;

  always_ff @(posedge clk) begin
    if (!clk_rst_n && !reset_low_edges[3]) begin
      reset_low_edges <= reset_low_edges + 4'd1;
    end
  end

  slices_amp_in_step : assert property (@(posedge clk) reset_low_edges[3] && clk_rst_n |->
    (slice_amp_valid == '0 || slice_amp_valid == '1) && slice_amp_frame_start == {SLICES{slice_amp_frame_start[0]}});
  slices_sign_in_step : assert property (@(posedge clk) reset_low_edges[3] && clk_rst_n |->
    (slice_sign_valid == '0 || slice_sign_valid == '1) && slice_sign_frame_start == {SLICES{slice_sign_frame_start[0]}});

  // Top scan chains
  assign scan_out[SCAN_CHAINS-1:SLICES*SLICE_CHAINS] = '0;

endmodule
