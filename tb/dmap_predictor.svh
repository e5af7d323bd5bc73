// Cycle model of the clk side as seen at the ports: first pass, outstanding
// frames, posterior buffers, window and sign pass, with the error counters
class dmap_predictor;

  dmap_settings_history history;

  // West side
  int next_number;
  int slot;
  dmap_frame current;
  dmap_frame loose;
  logic [511:0] window [256];
  dmap_frame slot_frame [4];
  int write_edges [$];
  int write_addresses [$];
  logic [511:0] write_data [$];
  int slot_edges [$];
  dmap_frame slot_frames [$];

  // East side
  dmap_entry outstanding [$];
  dmap_entry writing;
  dmap_entry reading [$];
  int write_buffer;
  int buffer_complete_edge [2];
  dmap_frame recompute_frame;
  dmap_entry departures [$];

  // Expected outputs by at_edge
  dmap_expectation amp_expected [int];
  dmap_expectation sign_expected [int];

  // Counters in register order: unmatched, missed, overrun, short, collision
  int counter [5];
  real counter_change_ns [5];

  // Permutation
  permutation_t applied;
  real applied_change_ns;
  bit pending;
  permutation_t pending_permutation;
  real pending_first_ns;
  real pending_landed_ns;
  bit pending_ambiguous;
  int landed_pause_edges;
  bit configured;
  real configured_change_ns;

  int mistakes;

  function new();
    history = new();
    applied = DEFAULT_PERMUTATION;
    clear(0.0);
    configured = 0;
    mistakes = 0;
    foreach (counter[i]) counter_change_ns[i] = 0.0;
  endfunction

  function void clear(real now_ns);
    settings_t none [$];
    next_number = 0;
    slot = 3;
    current = null;
    loose = new(-1, none);
    foreach (slot_frame[i]) slot_frame[i] = null;
    write_edges.delete();
    write_addresses.delete();
    write_data.delete();
    slot_edges.delete();
    slot_frames.delete();
    outstanding.delete();
    writing = null;
    reading.delete();
    write_buffer = 0;
    buffer_complete_edge[0] = -1000;
    buffer_complete_edge[1] = -1000;
    recompute_frame = null;
    foreach (counter[i]) begin
      counter[i] = 0;
    end
    pending = 0;
    pending_ambiguous = 0;
    landed_pause_edges = 0;
  endfunction

  // Reset seen at at_edge 1 after the pin fell: nothing is taken from here on
  function void reset_fall(int at_edge, real now_ns);
    clear(now_ns);
    foreach (counter_change_ns[i]) counter_change_ns[i] = now_ns + 1.0e6;
    configured = 0;
    configured_change_ns = now_ns + 1.0e6;
    applied_change_ns = now_ns + 1.0e6;
  endfunction

  // Ports open with the committed set loaded again. The reload also carries
  // any COMMIT executed since the reset fell, so nothing stays pending.
  function void reopen(real open_ns, settings_t settings, permutation_t permutation);
    history.restart(settings);
    applied = permutation;
    pending = 0;
    configured = 1;
    foreach (counter_change_ns[i]) counter_change_ns[i] = open_ns + SNAPSHOT_AGE_NS;
    configured_change_ns = open_ns + SNAPSHOT_AGE_NS;
    applied_change_ns = open_ns + SNAPSHOT_AGE_NS;
  endfunction

  function void count(int index, real now_ns);
    if (counter[index] < 65535) counter[index]++;
    counter_change_ns[index] = now_ns;
  endfunction

  function void commit_permutation(permutation_t permutation, real first_ns, real last_ns);
    if (pending && pending_permutation != permutation) begin
      $display("BENCH NOTE two permutation commits without a pause between them");
    end
    if (!pending && permutation == applied) return;
    pending = 1;
    pending_permutation = permutation;
    pending_first_ns = first_ns;
    pending_landed_ns = last_ns + COMMIT_LANDING_NS;
    pending_ambiguous = 0;
    landed_pause_edges = 0;
  endfunction

  function bit in_pause();
    bit frame_open;
    frame_open = 0;
    if (current != null) frame_open = current.beats < 64;
    return !frame_open && outstanding.size() == 0 && writing == null;
  endfunction

  function void complain(string text);
    mistakes++;
    if (mistakes <= 20) $display("ERROR %s", text);
  endfunction

  function void step(int at_edge, real edge_ns, bit open, bit sym_valid, bit sym_frame_start, logic [511:0] sym_data,
                     bit post_valid, bit post_frame_start, logic [767:0] post_llr);
    window_step(at_edge, edge_ns);
    if (open) begin
      west_step(at_edge, edge_ns, sym_valid, sym_frame_start, sym_data);
      east_step(at_edge, edge_ns, post_valid, post_frame_start, post_llr);
      permutation_step(at_edge, edge_ns);
    end
  endfunction

  // Recompute reads see writes of earlier edges only; a write at the read's own at_edge is a collision
  function void window_step(int at_edge, real edge_ns);
    foreach (reading[r]) begin
      dmap_entry entry;
      int beat;
      entry = reading[r];
      beat = at_edge - (entry.received + 4);
      if (beat >= 0 && beat < 64) begin
        read_beat(at_edge, edge_ns, entry, beat);
      end
    end
    while (reading.size() > 0) begin
      if (at_edge < reading[0].received + 4 + 63) break;
      void'(reading.pop_front());
    end

    while (write_edges.size() > 0 && write_edges[0] <= at_edge) begin
      window[write_addresses[0]] = write_data[0];
      void'(write_edges.pop_front());
      void'(write_addresses.pop_front());
      void'(write_data.pop_front());
    end
    while (slot_edges.size() > 0 && slot_edges[0] <= at_edge) begin
      slot_frame[slot_frames[0].slot] = slot_frames[0];
      void'(slot_edges.pop_front());
      void'(slot_frames.pop_front());
    end
  endfunction

  // entry.received holds t_last once the frame is complete
  function void read_beat(int at_edge, real edge_ns, dmap_entry entry, int beat);
    dmap_expectation expected;
    int address;
    bit collision;
    address = entry.slot * 64 + beat;
    if (beat == 0) recompute_frame = slot_frame[entry.slot];
    expected = new(recompute_frame, beat, beat == 0);
    collision = 0;
    foreach (write_edges[i]) begin
      if (write_edges[i] == at_edge && write_addresses[i] == address) collision = 1;
    end
    if (collision) begin
      count(4, edge_ns);
    end else if (recompute_frame == null) begin
      complain($sformatf("scoreboard: recompute of slot %0d that never held a frame", entry.slot));
    end else begin
      foreach (recompute_frame.candidates[c]) begin
        if (recompute_frame.alive[c]) begin
          expected.values.push_back(dmap_arith::sign_beat(window[address], recompute_frame.candidates[c], entry.posterior[beat]));
          expected.candidate.push_back(c);
        end
      end
    end
    sign_expected[at_edge + SIGN_DELAY - 4] = expected;
  endfunction

  function void west_step(int at_edge, real edge_ns, bit valid, bit frame_start, logic [511:0] samples);
    dmap_frame frame;
    dmap_expectation expected;
    int beat;
    if (!valid) return;

    if (frame_start) begin
      settings_t choices [$];
      history.candidates(edge_ns, choices);
      // A frame cut short leaves its slot to this one
      if (current == null) slot = (slot + 1) % 4;
      else if (current.beats >= 64) slot = (slot + 1) % 4;
      current = new(next_number, choices);
      next_number++;
      current.slot = slot;
      current.start_edge = at_edge;
      if (pending && pending_ambiguous) begin
        complain($sformatf("testbench: frame start at edge %0d while a permutation change is undecided", at_edge));
      end
      current.permutation = applied;
      slot_edges.push_back(at_edge + 1);
      slot_frames.push_back(current);
    end
    // Before the first frame start after a reset the set in force applies beat by beat
    if (current == null) begin
      settings_t choices [$];
      int loose_beats;
      history.candidates(edge_ns, choices);
      loose_beats = loose.beats;
      loose = new(-1, choices);
      loose.beats = loose_beats;
    end
    frame = (current == null) ? loose : current;
    beat = frame.beats;

    expected = new(frame, beat, frame_start);
    foreach (frame.candidates[c]) begin
      if (frame.alive[c]) begin
        expected.values.push_back(dmap_arith::amp_beat(samples, frame.candidates[c]));
        expected.candidate.push_back(c);
      end
    end
    amp_expected[at_edge + AMP_LATENCY] = expected;

    if (frame.number >= 0 && beat < 64) begin
      frame.samples[beat] = samples;
      write_edges.push_back(at_edge + 1);
      write_addresses.push_back(frame.slot * 64 + beat);
      write_data.push_back(samples);
    end
    frame.beats++;

    if (frame.number >= 0 && frame.beats == 64) begin
      dmap_entry entry;
      frame.complete_edge = at_edge;
      frame.stored = 1;
      entry = new(frame, at_edge + DUE_DELAY, frame.permutation);
      if (outstanding.size() == 4) begin
        void'(outstanding.pop_front());
        count(1, edge_ns);
      end
      outstanding.push_back(entry);
      departures.push_back(entry);
    end
  endfunction

  // Each handle is tested in a statement of its own before it is read, since
  // the simulator may evaluate both operands of || and && when the right one
  // looks free of side effects
  function bit first_due(int at_edge);
    if (outstanding.size() == 0) return 0;
    return outstanding[0].due <= at_edge && at_edge <= outstanding[0].due + LATE_LIMIT;
  endfunction

  function int current_beats();
    if (current == null) return 0;
    return current.beats;
  endfunction

  function void east_step(int at_edge, real edge_ns, bit valid, bit frame_start, logic [767:0] posterior);
    while (outstanding.size() > 0) begin
      if (outstanding[0].due + LATE_LIMIT >= at_edge) break;
      void'(outstanding.pop_front());
      count(1, edge_ns);
    end

    // An accepted frame still incomplete after due + 85 is abandoned as short
    if (writing != null) begin
      if (at_edge > writing.due + LATE_LIMIT + 63) begin
        count(3, edge_ns);
        writing = null;
      end
    end

    if (valid && frame_start) begin
      if (writing != null) begin
        count(3, edge_ns);
        writing = null;
      end
      if (first_due(at_edge)) begin
        dmap_entry entry;
        entry = outstanding.pop_front();
        if (at_edge <= buffer_complete_edge[write_buffer] + 64) begin
          count(2, edge_ns);
        end else begin
          writing = entry;
          entry.buffer = write_buffer;
          entry.received = 0;
          write_buffer = 1 - write_buffer;
        end
      end else begin
        count(0, edge_ns);
      end
    end

    if (valid && writing != null) begin
      int symbol;
      symbol = dmap_arith::decoder_order(writing.permutation, writing.received);
      writing.posterior[symbol] = posterior;
      writing.received++;
      if (writing.received == 64) begin
        buffer_complete_edge[writing.buffer] = at_edge;
        writing.received = at_edge;
        reading.push_back(writing);
        writing = null;
      end
    end
  endfunction

  // A pending permutation is certain once 16 pause edges have passed after it landed
  function void permutation_step(int at_edge, real edge_ns);
    bit pause;
    pause = in_pause();
    if (pending) begin
      if (pause && edge_ns > pending_landed_ns) begin
        landed_pause_edges++;
        if (landed_pause_edges >= 16) begin
          applied = pending_permutation;
          applied_change_ns = edge_ns;
          pending = 0;
          pending_ambiguous = 0;
        end
      end else if (pause && edge_ns >= pending_first_ns) begin
        pending_ambiguous = 1;
      end else if (!pause) begin
        if (landed_pause_edges > 0) pending_ambiguous = 1;
        landed_pause_edges = 0;
      end
    end
  endfunction

  function bit applied_known();
    return !pending || !(pending_ambiguous || landed_pause_edges > 0);
  endfunction

endclass
