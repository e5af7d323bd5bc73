// Posterior frame control and reorder buffer sequencing. A posterior frame
// start takes the queue head if it is inside its window, and its beats are
// written at (stride * k + offset) mod 64 of the buffer after the last one
// written. The cycle after a frame's 64th write, that buffer is read in symbol
// order, one address per cycle, and the slices get the recompute control.
module dmap_reorder_control
  import dmap_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            east_valid,
  input  logic            east_frame_start,
  input  logic            head_open,
  input  logic [4:0]      head_lateness,
  input  logic [1:0]      head_slot,
  input  logic [5:0]      head_stride,
  input  logic [5:0]      head_offset,
  output logic            accept,
  output logic            writing,
  output logic [1:0]      mem_enable,
  output logic [1:0]      mem_write,
  output logic [1:0][5:0] mem_address,
  output logic            post_valid,
  output logic            post_frame_start,
  output logic [1:0]      post_slot,
  output logic [5:0]      post_beat,
  output logic            unmatched_event,
  output logic            overrun_event,
  output logic            short_event
);

  localparam logic [5:0] LAST_BEAT = 6'd63;
  localparam logic [6:0] FRAME_DEADLINE = 7'(LATE_MARGIN + FRAME_BEATS - 1);

  logic       next_buffer;
  logic       write_buffer;
  logic [5:0] write_count;
  logic [5:0] write_address;
  logic [5:0] write_stride;
  logic [1:0] write_slot;
  logic       last_write;
  logic       read_active;
  logic       read_buffer;
  logic [5:0] read_index;
  logic [1:0] read_slot;

  // Frame start decisions
  // A frame that would write the buffer still being read is dropped. The
  // check is exact: a read index below 63 means at least one more read of
  // that buffer would come at or after this first write.
  logic frame_start;
  logic overrun;
  logic start;

  assign frame_start = east_valid && east_frame_start;
  assign accept = frame_start && head_open;
  assign overrun = accept && read_active && read_buffer == next_buffer && read_index != LAST_BEAT;
  assign start = accept && !overrun;

  // Write and read issue
  logic       continue_write;
  logic       write_issue;
  logic       write_target;
  logic [5:0] write_target_address;
  logic       read_start;
  logic       read_issue;
  logic       read_target;
  logic [5:0] read_target_index;

  // Write deadline
  // An accepted frame must end by due + 85. Later, its window reads would
  // meet the writes of frame f + 4 at the full input rate and return another
  // frame's samples with nothing to flag them, so it is abandoned as short.
  logic [6:0] time_left;
  logic       deadline;

  assign deadline = writing && time_left == 7'd0;

  always_ff @(posedge clk) begin
    if (start) begin
      time_left <= FRAME_DEADLINE - 7'(head_lateness);
    end else if (writing) begin
      time_left <= time_left - 7'd1;
    end
  end

  assign continue_write = east_valid && !east_frame_start && writing && !deadline;
  assign write_issue = start || continue_write;
  assign write_target = start ? next_buffer : write_buffer;
  assign write_target_address = start ? head_offset : write_address;
  assign read_start = last_write;
  assign read_issue = read_start || (read_active && read_index != LAST_BEAT);
  assign read_target = read_start ? write_buffer : read_buffer;
  assign read_target_index = read_start ? 6'd0 : read_index + 6'd1;

  // Frame being written
  // The buffer toggles at the first write of every frame that is written, so
  // a frame cut short leaves its buffer unread and the next frame goes to the
  // other one.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      writing <= 1'b0;
      write_count <= '0;
      next_buffer <= 1'b0;
      last_write <= 1'b0;
    end else begin
      if (start) begin
        writing <= 1'b1;
        write_count <= 6'd1;
        next_buffer <= !next_buffer;
      end else if (frame_start || deadline) begin
        writing <= 1'b0;
      end else if (continue_write) begin
        write_count <= write_count + 6'd1;
        if (write_count == LAST_BEAT) begin
          writing <= 1'b0;
        end
      end
      last_write <= continue_write && write_count == LAST_BEAT;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      write_buffer <= next_buffer;
      write_address <= head_offset + head_stride;
      write_stride <= head_stride;
      write_slot <= head_slot;
    end else if (continue_write) begin
      write_address <= write_address + write_stride;
    end
  end

  // Read sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_active <= 1'b0;
      read_index <= '0;
    end else begin
      read_active <= read_issue;
      if (read_issue) begin
        read_index <= read_target_index;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_issue) begin
      read_buffer <= read_target;
    end
    if (read_start) begin
      read_slot <= write_slot;
    end
  end

  // Memory requests per buffer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_enable <= '0;
      mem_write <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        mem_enable[b] <= (write_issue && write_target == 1'(b)) || (read_issue && read_target == 1'(b));
        mem_write[b] <= write_issue && write_target == 1'(b);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (write_issue && write_target == 1'(b)) begin
        mem_address[b] <= write_target_address;
      end else begin
        mem_address[b] <= read_target_index;
      end
    end
  end

  // Recompute control to the slices
  // Loaded together with the memory's own input registers, so the slices see
  // the control two edges before the read data.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      post_valid <= 1'b0;
      post_frame_start <= 1'b0;
    end else begin
      post_valid <= read_active;
      post_frame_start <= read_active && read_index == 6'd0;
    end
  end

  always_ff @(posedge clk) begin
    post_slot <= read_slot;
    post_beat <= read_index;
  end

  // Error events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unmatched_event <= 1'b0;
      overrun_event <= 1'b0;
      short_event <= 1'b0;
    end else begin
      unmatched_event <= frame_start && !head_open;
      overrun_event <= overrun;
      short_event <= writing && (frame_start || deadline);
    end
  end

  // Checks
  // From a random power-up state the synchronized reset is itself random
  // until the pin's level has passed the synchronizer, so the checks wait
  // until it has been low at eight edges. Only the checks read this counter,
  // and synthesis drops it.
  logic [3:0] reset_low_edges = 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n && !reset_low_edges[3]) begin
      reset_low_edges <= reset_low_edges + 4'd1;
    end
  end

  read_write_apart : assert property (@(posedge clk) reset_low_edges[3] && rst_n && write_issue && read_issue |->
    write_target != read_target);
  read_never_restarts : assert property (@(posedge clk) reset_low_edges[3] && rst_n && read_start |->
    !(read_active && read_index != LAST_BEAT));

endmodule
