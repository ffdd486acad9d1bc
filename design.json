{
  "top": "dmap",
  "files": [
    "rtl/dmap_clock_gate.sv",
    "rtl/dmap_sync.sv",
    "rtl/dmap_reset_sync.sv",
    "rtl/dmap_buffer_ram.sv",
    "rtl/dmap_table_ram.sv",
    "rtl/dmap_lane_carry_save.sv",
    "rtl/dmap_lane_kernel_sum.sv",
    "rtl/dmap_lane_distance.sv",
    "rtl/dmap_lane_minimum.sv",
    "rtl/dmap_estimator.sv",
    "rtl/dmap_cancel_loop.sv",
    "rtl/dmap_llr.sv",
    "rtl/dmap_lane.sv",
    "rtl/dmap_ahb.sv",
    "rtl/dmap_write_queue.sv",
    "rtl/dmap_schedule.sv",
    "rtl/dmap_table_writer.sv",
    "rtl/dmap_in_reorder.sv",
    "rtl/dmap_out_reorder.sv",
    "rtl/dmap.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9765625,
      "target_ns": 0.9765625
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "macros": [
    {
      "name": "fakeram7_128x64",
      "model": "sim/fakeram7_128x64.sv"
    },
    {
      "name": "fakeregfile_32x46",
      "model": "sim/fakeregfile_32x46.sv"
    }
  ],
  "bench": {
    "top": "dmap_tb",
    "files": [
      "tb/dmap_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle_positions",
      "+test=overrun",
      "+test=stream_errors",
      "+test=pages",
      "+test=corners",
      "+test=ahb",
      "+test=reset_core",
      "+test=reset_fabric",
      "+test=reset_both",
      "+test=reset_core +seed=2",
      "+test=reset_both +seed=2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/dmap_model.py",
  "platform": "asap7",
  "flow": null,
  "goal": {
    "figure": "bench_max_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
