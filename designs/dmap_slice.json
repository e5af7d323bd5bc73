{
  "top": "dmap_slice",
  "files": [
    "rtl/dmap_pkg.sv",
    "rtl/dmap_amp_lane.sv",
    "rtl/dmap_clock_gate.sv",
    "rtl/dmap_sign_lane.sv",
    "rtl/dmap_slice.sv",
    "rtl/dmap_slice_config.sv",
    "rtl/dmap_slice_recompute.sv",
    "rtl/dmap_slice_window.sv",
    "rtl/dmap_window_ram.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.6779,
      "target_ns": 0.6779
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "dmap_tb",
    "instance": "dut.u_slice0",
    "files": [
      "rtl/dmap.sv",
      "rtl/dmap_control.sv",
      "rtl/dmap_crossing_config.sv",
      "rtl/dmap_crossing_status.sv",
      "rtl/dmap_east_port.sv",
      "rtl/dmap_frame_queue.sv",
      "rtl/dmap_regfile.sv",
      "rtl/dmap_reorder_column.sv",
      "rtl/dmap_reorder_control.sv",
      "rtl/dmap_reorder_ram.sv",
      "rtl/dmap_reset_sync.sv",
      "rtl/dmap_ring_node.sv",
      "rtl/dmap_sensor_interface.sv",
      "rtl/dmap_spine_config.sv",
      "rtl/dmap_status.sv",
      "rtl/dmap_status_counter.sv",
      "rtl/dmap_sync.sv",
      "rtl/dmap_west_port.sv",
      "tb/sensor_stim_pkg.sv",
      "tb/dmap_tb_pkg.sv",
      "tb/dmap_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=arith",
      "+test=commit",
      "+test=fec_echo",
      "+test=overrun",
      "+test=late",
      "+test=ring",
      "+test=ring_reset",
      "+test=clk_reset",
      "+test=both_resets +verilator+rand+reset+2 +verilator+seed+5",
      "+test=perm",
      "+test=window"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/dmap_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/dmap_slice/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_gbaud",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
