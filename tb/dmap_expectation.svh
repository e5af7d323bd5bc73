// Expected output beat, with one value per settings candidate of its frame
class dmap_expectation;

  dmap_frame frame;
  int beat;
  bit frame_start;
  logic [767:0] values [$];
  int candidate [$];

  function new(dmap_frame frame, int beat, bit frame_start);
    this.frame = frame;
    this.beat = beat;
    this.frame_start = frame_start;
  endfunction

endclass
