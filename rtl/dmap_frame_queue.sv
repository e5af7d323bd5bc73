// Outstanding-frame queue. Each input frame whose 64th beat has passed the west
// port leaves an entry with its window slot, the cycle at which its first
// posterior is due and the permutation it was sent with. Only the head is
// matched: a posterior frame start is accepted while the head is inside its
// lateness window, and a head whose window has passed is retired as missed.
module dmap_frame_queue
  import dmap_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       push,
  input  logic [1:0] push_slot,
  input  logic [5:0] push_stride,
  input  logic [5:0] push_offset,
  input  logic       pop,
  output logic       head_open,
  output logic [4:0] head_lateness,
  output logic [1:0] head_slot,
  output logic [5:0] head_stride,
  output logic [5:0] head_offset,
  output logic       empty,
  output logic       missed_event
);

  // Entries expire 126 cycles after their push and complete input frames
  // push at least 64 cycles apart, so no more than two are ever live.
  localparam int DEPTH = 2;

  // The push is seen one edge after the west port sampled the 64th beat, and
  // the accept one edge after the east port sampled the frame start. The cycle
  // counter lags the edge by one in both places, so the due cycle is simply
  // the counter at the push plus the output latency and the decoder delay.
  localparam logic [7:0] DUE_DELAY = 8'(7 + FEC_DELAY);
  localparam logic [7:0] WINDOW_LAST = 8'(LATE_MARGIN);

  typedef struct packed {
    logic [1:0] slot;
    logic [7:0] due;
    logic [5:0] stride;
    logic [5:0] offset;
  } entry_t;

  logic [7:0] cycle;
  logic [1:0] count;
  entry_t     entry [DEPTH];
  entry_t     incoming;

  // Head window
  // Entries live at most 126 cycles, so an 8-bit age read as signed is exact.
  logic       head_valid;
  logic [7:0] head_age;
  logic       expired;
  logic       full;
  logic       retire;
  logic [1:0] write_index;

  assign head_valid = count != 2'd0;
  assign head_age = cycle - entry[0].due;
  assign head_open = head_valid && head_age <= WINDOW_LAST;
  assign expired = head_valid && head_age > WINDOW_LAST && !head_age[7];
  assign full = count == 2'(DEPTH);
  assign retire = pop || expired;
  assign write_index = retire ? count - 2'd1 : count;

  assign head_lateness = head_age[4:0];
  assign head_slot = entry[0].slot;
  assign head_stride = entry[0].stride;
  assign head_offset = entry[0].offset;
  assign empty = !head_valid;

  // Cycle counter and occupancy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycle <= '0;
      count <= '0;
      missed_event <= 1'b0;
    end else begin
      cycle <= cycle + 8'd1;
      count <= count - 2'(retire) + 2'(push);
      missed_event <= !pop && expired;
    end
  end

  // Entries, head first
  assign incoming = '{slot: push_slot, due: cycle + DUE_DELAY, stride: push_stride, offset: push_offset};

  always_ff @(posedge clk) begin
    if (retire) begin
      for (int i = 0; i < DEPTH - 1; i++) begin
        entry[i] <= entry[i + 1];
      end
    end
    for (int i = 0; i < DEPTH; i++) begin
      if (push && write_index == 2'(i)) begin
        entry[i] <= incoming;
      end
    end
  end

  // Checks
  pop_needs_open : assert property (@(posedge clk) rst_n && pop |-> head_open);
  never_full_at_push : assert property (@(posedge clk) rst_n && push |-> !full);

endmodule
