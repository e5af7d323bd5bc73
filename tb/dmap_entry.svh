// Outstanding frame awaiting its posteriors
class dmap_entry;

  dmap_frame frame;
  int slot;
  int due;
  permutation_t permutation;
  logic [767:0] posterior [64];
  int received;
  int buffer;

  function new(dmap_frame frame, int due, permutation_t permutation);
    this.frame = frame;
    this.slot = frame.slot;
    this.due = due;
    this.permutation = permutation;
    received = 0;
  endfunction

endclass
