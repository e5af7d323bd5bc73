// FEC model: returns each departed frame's posteriors in decoder order
class dmap_fec;

  typedef struct {
    bit frame_start;
    int decoder_beat;
    int frame_index;
  } beat_t;

  dmap_entry frames [$];
  posterior_kind_t kinds [$];
  beat_t schedule [int];
  int last_edge;

  // Per-frame settings, taken in order of departure
  int lateness [$];
  int beat_counts [$];
  int gap_counts [$];
  int gap_percent;
  posterior_kind_t kind;
  int blocked_from;
  int blocked_to;
  int suppressed;
  posterior_kind_t kind_sequence [$];
  logic [767:0] given [$];
  bit holding;
  dmap_entry held [$];

  function new();
    last_edge = -1;
    gap_percent = 0;
    kind = POSTERIOR_RANDOM;
    blocked_from = 0;
    blocked_to = -1;
    suppressed = -2;
    holding = 0;
  endfunction

  // Returns 0 when the frame is not sent at all
  function bit depart(dmap_entry entry, int now_edge, bit skip);
    int start;
    int count;
    int gaps;
    posterior_kind_t this_kind;
    if (holding) begin
      held.push_back(entry);
      return 0;
    end
    start = entry.due + ((lateness.size() > 0) ? lateness.pop_front() : 0);
    count = (beat_counts.size() > 0) ? beat_counts.pop_front() : 64;
    gaps = (gap_counts.size() > 0) ? gap_counts.pop_front() : 0;
    this_kind = (kind_sequence.size() > 0) ? kind_sequence.pop_front() : kind;
    if (this_kind == POSTERIOR_GIVEN) begin
      for (int j = 0; j < 64; j++) entry.frame.given_posterior[j] = (given.size() > 0) ? given.pop_front() : '0;
      entry.frame.has_given_posterior = 1;
    end
    if (skip || count == 0) return 0;
    if (start <= now_edge) start = now_edge + 1;
    send(entry, start, count, this_kind, gaps);
    return 1;
  endfunction

  // Frames held back, sent one after the other from the given at_edge
  function int send_held(int start);
    int sent;
    sent = held.size();
    while (held.size() > 0) begin
      send(held.pop_front(), start, 64, kind);
      start = last_edge + 1;
    end
    return sent;
  endfunction

  // A lone posterior beat that belongs to no frame of the block
  function void inject(int at_edge, bit frame_start);
    beat_t beat;
    beat.frame_start = frame_start;
    beat.decoder_beat = 0;
    beat.frame_index = -1;
    schedule[at_edge] = beat;
    if (at_edge > last_edge) last_edge = at_edge;
  endfunction

  // Besides the random gaps, a given number of idle cycles at random places between the beats
  function void send(dmap_entry entry, int start, int count, posterior_kind_t this_kind, int gaps = 0);
    int at_edge;
    int index;
    int idle_after [];

    // A frame that starts inside an earlier one cuts it short
    if (start <= last_edge) begin
      for (int e = start; e <= last_edge; e++) begin
        if (schedule.exists(e)) schedule.delete(e);
      end
    end

    frames.push_back(entry);
    kinds.push_back(this_kind);
    index = frames.size() - 1;
    idle_after = new[count];
    for (int g = 0; g < gaps && count > 1; g++) idle_after[$urandom_range(0, count - 2)]++;
    at_edge = start;
    for (int k = 0; k < count; k++) begin
      beat_t beat;
      beat.frame_start = (k == 0);
      beat.decoder_beat = k % 64;
      beat.frame_index = index;
      schedule[at_edge] = beat;
      last_edge = at_edge;
      at_edge += 1 + idle_after[k];
      while (gap_percent > 0 && k < count - 1 && $urandom_range(99) < gap_percent) at_edge++;
    end
  endfunction

  function void drive(int at_edge, output bit valid, output bit frame_start, output logic [767:0] posterior);
    beat_t beat;
    dmap_entry entry;
    int symbol;
    valid = 0;
    frame_start = 0;
    for (int i = 0; i < 24; i++) posterior[32*i +: 32] = $urandom;
    if (!schedule.exists(at_edge)) return;
    beat = schedule[at_edge];
    schedule.delete(at_edge);
    if (beat.frame_start) begin
      suppressed = (at_edge >= blocked_from && at_edge <= blocked_to) ? beat.frame_index : -2;
    end
    if (beat.frame_index == suppressed) return;
    if (beat.frame_index < 0) begin
      valid = 1;
      frame_start = beat.frame_start;
      return;
    end

    entry = frames[beat.frame_index];
    symbol = dmap_arith::decoder_order(entry.permutation, beat.decoder_beat);
    valid = 1;
    frame_start = beat.frame_start;
    case (kinds[beat.frame_index])
      POSTERIOR_ECHO: posterior = entry.frame.amp_seen[symbol];
      POSTERIOR_DECIDED: begin
        for (int d = 0; d < 128; d++) begin
          posterior[6*d +: 6] = entry.frame.amp_seen[symbol][6*d + 5] ? 6'b100000 : 6'b011111;
        end
      end
      POSTERIOR_GIVEN: if (entry.frame.has_given_posterior) posterior = entry.frame.given_posterior[symbol];
      default: ;
    endcase
  endfunction

endclass
