// Ring register file. Writes land in staging registers, and COMMIT copies
// them into the committed set that the config crossing sends to clk. Every
// multi-byte value is latched whole when its low byte is read, and its high
// byte is then read from the latch, so a value that steps between the two
// reads never tears.
module dmap_regfile (
  input  logic            ring_clk,
  input  logic            ring_rst_n,

  input  logic [7:0]      access_addr,
  input  logic            access_write,
  input  logic            access_read,
  input  logic [7:0]      access_write_data,
  output logic [7:0]      access_read_data,

  output logic            commit,
  output logic [58:0]     committed_set,
  input  logic            commit_busy,
  input  logic            configured,

  output logic            sensor_write,
  output logic [1:0]      sensor_write_data,
  input  logic            sensor_enabled,
  input  logic [9:0]      temp_code,
  input  logic [9:0]      supply_code,

  input  logic [5:0][15:0] counters,
  input  logic [5:0]      applied_stride,
  input  logic [5:0]      applied_offset
);

  // Register map
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_NOISE_X = 8'h01;
  localparam logic [7:0] ADDR_NOISE_Y = 8'h02;
  localparam logic [7:0] ADDR_PRIOR_1 = 8'h03;
  localparam logic [7:0] ADDR_PRIOR_3 = 8'h04;
  localparam logic [7:0] ADDR_PRIOR_5 = 8'h05;
  localparam logic [7:0] ADDR_PRIOR_7 = 8'h06;
  localparam logic [7:0] ADDR_PERM_STRIDE = 8'h07;
  localparam logic [7:0] ADDR_PERM_OFFSET = 8'h08;
  localparam logic [7:0] ADDR_COMMIT = 8'h09;
  localparam logic [7:0] ADDR_SENSOR_CTRL = 8'h0A;
  localparam logic [7:0] ADDR_TEMP_LO = 8'h0B;
  localparam logic [7:0] ADDR_TEMP_HI = 8'h0C;
  localparam logic [7:0] ADDR_SUPPLY_LO = 8'h0D;
  localparam logic [7:0] ADDR_SUPPLY_HI = 8'h0E;
  localparam logic [7:0] ADDR_COUNTERS = 8'h10;
  localparam logic [7:0] ADDR_PERM_APPLIED = 8'h1C;
  localparam logic [7:0] ADDR_OFFSET_APPLIED = 8'h1D;

  localparam logic [7:0] ID_VALUE = 8'hD7;
  localparam logic [7:0] NOISE_DEFAULT = 8'h20;
  localparam int COUNTERS = 6;

  logic [7:0]      staged_noise_x;
  logic [7:0]      staged_noise_y;
  logic [3:0][7:0] staged_prior;
  logic [5:1]      staged_stride;
  logic [5:0]      staged_offset;
  logic [1:0]      temp_high;
  logic [1:0]      supply_high;
  logic [COUNTERS-1:0][7:0] counter_high;

  // Staging registers
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      staged_noise_x <= NOISE_DEFAULT;
      staged_noise_y <= NOISE_DEFAULT;
      staged_prior <= '0;
      staged_stride <= '0;
      staged_offset <= '0;
    end else if (access_write) begin
      case (access_addr)
        ADDR_NOISE_X: staged_noise_x <= access_write_data;
        ADDR_NOISE_Y: staged_noise_y <= access_write_data;
        ADDR_PRIOR_1: staged_prior[0] <= access_write_data;
        ADDR_PRIOR_3: staged_prior[1] <= access_write_data;
        ADDR_PRIOR_5: staged_prior[2] <= access_write_data;
        ADDR_PRIOR_7: staged_prior[3] <= access_write_data;
        ADDR_PERM_STRIDE: staged_stride <= access_write_data[5:1];
        ADDR_PERM_OFFSET: staged_offset <= access_write_data[5:0];
        default: begin
        end
      endcase
    end
  end

  // Committed set
  assign commit = access_write && access_addr == ADDR_COMMIT && access_write_data[0];

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      committed_set <= {6'd0, 5'd0, 32'd0, NOISE_DEFAULT, NOISE_DEFAULT};
    end else if (commit) begin
      committed_set <= {staged_offset, staged_stride, staged_prior, staged_noise_y, staged_noise_x};
    end
  end

  // Sensor control
  assign sensor_write = access_write && access_addr == ADDR_SENSOR_CTRL;
  assign sensor_write_data = access_write_data[1:0];

  // High-byte latches
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      temp_high <= 2'd0;
      supply_high <= 2'd0;
    end else begin
      if (access_read && access_addr == ADDR_TEMP_LO) begin
        temp_high <= temp_code[9:8];
      end
      if (access_read && access_addr == ADDR_SUPPLY_LO) begin
        supply_high <= supply_code[9:8];
      end
    end
  end

  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter_latch
    always_ff @(posedge ring_clk) begin
      if (!ring_rst_n) begin
        counter_high[index] <= 8'd0;
      end else if (access_read && access_addr == ADDR_COUNTERS + 8'(2 * index)) begin
        counter_high[index] <= counters[index][15:8];
      end
    end
  end

  // Read data
  always_comb begin
    access_read_data = 8'd0;
    case (access_addr)
      ADDR_ID: access_read_data = ID_VALUE;
      ADDR_NOISE_X: access_read_data = staged_noise_x;
      ADDR_NOISE_Y: access_read_data = staged_noise_y;
      ADDR_PRIOR_1: access_read_data = staged_prior[0];
      ADDR_PRIOR_3: access_read_data = staged_prior[1];
      ADDR_PRIOR_5: access_read_data = staged_prior[2];
      ADDR_PRIOR_7: access_read_data = staged_prior[3];
      ADDR_PERM_STRIDE: access_read_data = {2'd0, staged_stride, 1'b1};
      ADDR_PERM_OFFSET: access_read_data = {2'd0, staged_offset};
      ADDR_COMMIT: access_read_data = {6'd0, configured, commit_busy};
      ADDR_SENSOR_CTRL: access_read_data = {7'd0, sensor_enabled};
      ADDR_TEMP_LO: access_read_data = temp_code[7:0];
      ADDR_TEMP_HI: access_read_data = {6'd0, temp_high};
      ADDR_SUPPLY_LO: access_read_data = supply_code[7:0];
      ADDR_SUPPLY_HI: access_read_data = {6'd0, supply_high};
      ADDR_PERM_APPLIED: access_read_data = {2'd0, applied_stride};
      ADDR_OFFSET_APPLIED: access_read_data = {2'd0, applied_offset};
      default: begin
      end
    endcase
    for (int index = 0; index < COUNTERS; index++) begin
      if (access_addr == ADDR_COUNTERS + 8'(2 * index)) begin
        access_read_data = counters[index][7:0];
      end
      if (access_addr == ADDR_COUNTERS + 8'(2 * index + 1)) begin
        access_read_data = counter_high[index];
      end
    end
  end

endmodule
