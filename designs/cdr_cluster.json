{
  "top": "cdr_cluster",
  "files": [
    "rtl/cdr_clock_gate.sv",
    "rtl/cdr_prefix_adder.sv",
    "rtl/cdr_lane_gate.sv",
    "rtl/cdr_ring_stop.sv",
    "rtl/cdr_error_slicer.sv",
    "rtl/cdr_detector.sv",
    "rtl/cdr_detector_array.sv",
    "rtl/cdr_vote_tree.sv",
    "rtl/cdr_loop_filter.sv",
    "rtl/cdr_lock_detector.sv",
    "rtl/cdr_monitor_segment.sv",
    "rtl/cdr_bus_stage.sv",
    "rtl/cdr_tile.sv",
    "rtl/cdr_sync.sv",
    "rtl/cdr_reset_sync.sv",
    "rtl/cdr_reset_tree.sv",
    "rtl/cdr_saturating_increment.sv",
    "rtl/cdr_sram_256x32.sv",
    "rtl/cdr_hist_bank.sv",
    "rtl/cdr_hist_eye.sv",
    "rtl/cdr_hist_error.sv",
    "rtl/cdr_monitor_capture.sv",
    "rtl/cdr_status.sv",
    "rtl/cdr_ring_host.sv",
    "rtl/cdr_ring_master.sv",
    "rtl/cdr_ring_ctrl.sv",
    "rtl/cdr_cluster.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_ring",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cdr_cluster_tb",
    "files": [
      "tb/cdr_cluster_stimulus.sv",
      "tb/cdr_cluster_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=registers",
      "+test=eye",
      "+test=error",
      "+test=error_count",
      "+test=monitor",
      "+test=lane_disable",
      "+test=ring_reset",
      "+test=bus_reset",
      "+test=core_reset",
      "+test=host_reset",
      "+test=timed"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cdr_cluster_model.py",
  "macros": [
    "fakeram7_256x32",
    "cdr_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/cdr_cluster_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
