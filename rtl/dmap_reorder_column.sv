// One reorder column: 256 posterior bits in two buffers (buf0 north, buf1 south)
module dmap_reorder_column (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            east_valid,
  input  logic [255:0]    east_data,
  input  logic [1:0]      mem_enable,
  input  logic [1:0]      mem_write,
  input  logic [1:0][5:0] mem_address,
  output logic [255:0]    read_data
);

  logic [255:0]    column_data;
  logic [255:0]    write_data;
  logic [1:0]      buffer_enable;
  logic [1:0]      buffer_write;
  logic [1:0][5:0] buffer_address;
  logic            read_pending;
  logic            read_select;
  logic [255:0]    buffer_read_data [2];

  // Column clock gate
  // The gate opens for any beat in flight towards, inside or out of the
  // column, and during reset so the gated control registers clear.
  logic column_busy;
  logic gated_clk;

  assign column_busy = !rst_n || east_valid || (|mem_enable) || (|buffer_enable) || read_pending;

  dmap_clock_gate u_gate (
    .clk        (clk),
    .enable     (column_busy),
    .test_enable(scan_en),
    .gated_clk  (gated_clk)
  );

  // Write data pipeline
  always_ff @(posedge gated_clk) begin
    column_data <= east_data;
    write_data <= column_data;
  end

  // Macro input registers
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      buffer_enable <= '0;
      buffer_write <= '0;
    end else begin
      buffer_enable <= mem_enable;
      buffer_write <= mem_write;
    end
  end

  always_ff @(posedge gated_clk) begin
    buffer_address <= mem_address;
  end

  dmap_reorder_ram u_buf0 (
    .clk         (gated_clk),
    .enable      (buffer_enable[0]),
    .write_enable(buffer_write[0]),
    .addr        (buffer_address[0]),
    .write_data  (write_data),
    .read_data   (buffer_read_data[0])
  );

  dmap_reorder_ram u_buf1 (
    .clk         (gated_clk),
    .enable      (buffer_enable[1]),
    .write_enable(buffer_write[1]),
    .addr        (buffer_address[1]),
    .write_data  (write_data),
    .read_data   (buffer_read_data[1])
  );

  // Read data register
  // Only the buffer select may sit between the macro outputs and this
  // register, because the macros' clock-to-output takes a third of the cycle.
  logic [1:0] buffer_read;

  assign buffer_read = buffer_enable & ~buffer_write;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      read_select <= 1'b0;
    end else begin
      read_pending <= |buffer_read;
      if (|buffer_read) begin
        read_select <= buffer_read[1];
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    read_data <= read_select ? buffer_read_data[1] : buffer_read_data[0];
  end

endmodule
