// Assertions inside the design
// The sign-off bench may not look inside the design, and its netlist runs have
// none of these names, so these are compiled only with DMAP_TB_PROBES.
`ifdef DMAP_TB_PROBES

// A loading side may still load at the fourth edge that samples its pin low,
// because three synchronizer stages pass before its reset takes hold.
localparam int RESET_SYNC_EDGES = 4;

// Held data may not be loaded in a reset, nor within the minimum reset length after one
function automatic bit load_allowed(int low_edges, int high_edges, int minimum_edges);
  if (low_edges > 0) return low_edges <= RESET_SYNC_EDGES;
  return high_edges > minimum_edges;
endfunction

// Configuration crossing, judged on the ring side, which loads held_set
// The held set counts as requested from the request's rise until the clk
// side's synchronizer has flushed it, so a ring reset that drops the request
// early does not end the span. A reset of the copying side ends it, since its
// synchronizer flushes within that side's minimum reset length.
bit config_judged = 1'b0;
logic config_requested = 1'b0;
logic [58:0] config_held;

int ring_low_edges = 0;
int ring_high_edges = 0;

always @(posedge ring_clk) begin
  if (ring_rst_n === 1'b1) begin
    ring_high_edges++;
    ring_low_edges = 0;
  end else begin
    ring_low_edges++;
    ring_high_edges = 0;
  end

  // Judged once the first reset has taken hold
  if (ring_low_edges > RESET_SYNC_EDGES) config_judged = 1'b1;
  if (config_judged) begin
    config_held_still: assert (config_requested === 1'b0 || dut.u_control.u_config_crossing.held_set === config_held)
      else fail($sformatf("config_held_still: held_set changed from 0x%015h to 0x%015h while requested", config_held,
                          dut.u_control.u_config_crossing.held_set));
    config_load_after_reset: assert (dut.u_control.u_config_crossing.start === 1'b0
                                     || load_allowed(ring_low_edges, ring_high_edges, RESET_RING_EDGES))
      else fail($sformatf("config_load_after_reset: held_set loaded %0d ring edges into a ring reset, %0d after one",
                          ring_low_edges, ring_high_edges));
  end
  config_held = dut.u_control.u_config_crossing.held_set;
  config_requested = dut.u_control.u_config_crossing.request | dut.u_control.u_config_crossing.clk_rst_n
                     & (dut.u_control.u_config_crossing.u_request_sync.stage1 | dut.u_control.u_config_crossing.u_request_sync.stage2
                        | dut.u_control.u_config_crossing.u_request_sync.stage3);
end

// Status crossing, judged on the clk side, which loads held_status
bit status_judged = 1'b0;
logic status_requested = 1'b0;
logic [91:0] status_held;

int clk_low_edges = 0;
int clk_high_edges = 0;

always @(posedge clk) begin
  if (rst_n === 1'b1) begin
    clk_high_edges++;
    clk_low_edges = 0;
  end else begin
    clk_low_edges++;
    clk_high_edges = 0;
  end

  if (clk_low_edges > RESET_SYNC_EDGES) status_judged = 1'b1;
  if (status_judged) begin
    status_held_still: assert (status_requested === 1'b0 || dut.u_control.u_status_crossing.held_status === status_held)
      else fail($sformatf("status_held_still: held_status changed from 0x%023h to 0x%023h while requested", status_held,
                          dut.u_control.u_status_crossing.held_status));
    status_load_after_reset: assert (dut.u_control.u_status_crossing.load === 1'b0
                                     || load_allowed(clk_low_edges, clk_high_edges, RESET_CLK_EDGES))
      else fail($sformatf("status_load_after_reset: held_status loaded %0d clk edges into a clk reset, %0d after one",
                          clk_low_edges, clk_high_edges));
  end
  status_held = dut.u_control.u_status_crossing.held_status;
  status_requested = dut.u_control.u_status_crossing.request | dut.u_control.u_status_crossing.ring_rst_n
                     & (dut.u_control.u_status_crossing.u_request_sync.stage1 | dut.u_control.u_status_crossing.u_request_sync.stage2
                        | dut.u_control.u_status_crossing.u_request_sync.stage3);
end

// Port opening after a clk reset, within opening_ns() of rst_n rising, or
// within 120 ns of ring_rst_n rising when the ring side was reset as well
always @(posedge dut.ports_open) begin
  real after_rise_ns;
  real bound_ns;
  after_rise_ns = $realtime - clk_rise_ns;
  bound_ns = clk_rise_ns + opening_ns();
  if (ring_fall_ns >= clk_fall_ns - 64.0 && ring_rise_ns + BOTH_OPENING_NS > bound_ns) bound_ns = ring_rise_ns + BOTH_OPENING_NS;
  $display("ports open %0.1f ns after rst_n rose", after_rise_ns);
  ports_open_in_time: assert ($realtime <= bound_ns + 0.001)
    else fail($sformatf("ports_open_in_time: ports opened %0.1f ns after rst_n rose, %0.1f ns after the bound", after_rise_ns,
                        $realtime - bound_ns));
end

// Clock gates and window macros of one slice, checked on clk
// Each gate must be open throughout the slice's reset, and otherwise open
// exactly while its unit works. A gated clock may rise only with clk.
`define DMAP_TB_SLICE_GATES(SLICE) \
  bit gates_judged_``SLICE = 1'b0; \
  always @(posedge clk) begin : gates_``SLICE \
    logic write_deep0; \
    logic write_deep1; \
    logic read_deep0; \
    logic read_deep1; \
    logic recompute_busy; \
    if (dut.SLICE.reset_n === 1'b0) gates_judged_``SLICE = 1'b1; \
    write_deep0 = dut.SLICE.u_window.write_enable & ~dut.SLICE.u_window.target_slot[1]; \
    write_deep1 = dut.SLICE.u_window.write_enable & dut.SLICE.u_window.target_slot[1]; \
    read_deep0 = dut.SLICE.u_window.read_valid & ~dut.SLICE.u_window.read_slot[1]; \
    read_deep1 = dut.SLICE.u_window.read_valid & dut.SLICE.u_window.read_slot[1]; \
    recompute_busy = dut.SLICE.u_recompute.beat_valid | dut.SLICE.u_recompute.beat_frame_start \
                     | (|dut.SLICE.u_recompute.valid_pipe) | (|dut.SLICE.u_recompute.start_pipe); \
    if (gates_judged_``SLICE && dut.SLICE.reset_n === 1'b0) begin \
      gate_open_in_reset: assert (dut.SLICE.u_recompute.u_recompute_gate.enable === 1'b1 \
                                  && dut.SLICE.u_window.u_write_gate_deep0.enable === 1'b1 \
                                  && dut.SLICE.u_window.u_write_gate_deep1.enable === 1'b1 \
                                  && dut.SLICE.u_window.u_read_gate_deep0.enable === 1'b1 \
                                  && dut.SLICE.u_window.u_read_gate_deep1.enable === 1'b1) \
        else fail(`"gate_open_in_reset: a clock gate of SLICE is closed during its reset`"); \
    end else if (gates_judged_``SLICE) begin \
      gate_follows_work: assert (dut.SLICE.u_recompute.u_recompute_gate.enable === recompute_busy \
                                 && dut.SLICE.u_window.u_write_gate_deep0.enable === write_deep0 \
                                 && dut.SLICE.u_window.u_write_gate_deep1.enable === write_deep1 \
                                 && dut.SLICE.u_window.u_read_gate_deep0.enable === read_deep0 \
                                 && dut.SLICE.u_window.u_read_gate_deep1.enable === read_deep1) \
        else fail($sformatf(`"gate_follows_work: SLICE gates %b, work %b`", \
                            {dut.SLICE.u_recompute.u_recompute_gate.enable, dut.SLICE.u_window.u_write_gate_deep0.enable, \
                             dut.SLICE.u_window.u_write_gate_deep1.enable, dut.SLICE.u_window.u_read_gate_deep0.enable, \
                             dut.SLICE.u_window.u_read_gate_deep1.enable}, \
                            {recompute_busy, write_deep0, write_deep1, read_deep0, read_deep1})); \
    end \
    if (gates_judged_``SLICE) begin \
      window_read_enable: assert (dut.SLICE.u_window.u_window_wide0_deep0.u_macro.ren_in === read_deep0 \
                                  && dut.SLICE.u_window.u_window_wide1_deep0.u_macro.ren_in === read_deep0 \
                                  && dut.SLICE.u_window.u_window_wide0_deep1.u_macro.ren_in === read_deep1 \
                                  && dut.SLICE.u_window.u_window_wide1_deep1.u_macro.ren_in === read_deep1) \
        else fail(`"window_read_enable: a window macro of SLICE has a read enable that differs from the reads due`"); \
    end \
  end \
  always @(posedge dut.SLICE.u_recompute.recompute_clk) begin : recompute_phase_``SLICE \
    recompute_clock_phase: assert (clk !== 1'b0) else fail(`"recompute_clock_phase: SLICE recompute clock rose with clk low`"); \
  end \
  always @(posedge dut.SLICE.u_window.write_clk_deep0 or posedge dut.SLICE.u_window.write_clk_deep1 \
           or posedge dut.SLICE.u_window.read_clk_deep0 or posedge dut.SLICE.u_window.read_clk_deep1) begin : window_phase_``SLICE \
    window_clock_phase: assert (clk !== 1'b0) else fail(`"window_clock_phase: a SLICE window clock rose with clk low`"); \
  end

`DMAP_TB_SLICE_GATES(u_slice0)
`DMAP_TB_SLICE_GATES(u_slice1)
`DMAP_TB_SLICE_GATES(u_slice2)
`DMAP_TB_SLICE_GATES(u_slice3)
`undef DMAP_TB_SLICE_GATES

`endif
