{
  "top": "dmap",
  "files": [
    "build/eco/src/rtl/dmap_clock_gate.sv",
    "build/eco/src/rtl/dmap_sync.sv",
    "build/eco/src/rtl/dmap_reset_sync.sv",
    "build/eco/src/rtl/dmap_buffer_ram.sv",
    "build/eco/src/rtl/dmap_table_ram.sv",
    "build/eco/src/rtl/dmap_lane_carry_save.sv",
    "build/eco/src/rtl/dmap_lane_kernel_sum.sv",
    "build/eco/src/rtl/dmap_lane_distance.sv",
    "build/eco/src/rtl/dmap_lane_minimum.sv",
    "build/eco/src/rtl/dmap_estimator.sv",
    "build/eco/src/rtl/dmap_cancel_loop.sv",
    "build/eco/src/rtl/dmap_llr.sv",
    "build/eco/src/rtl/dmap_lane.sv",
    "build/eco/src/rtl/dmap_ahb.sv",
    "build/eco/src/rtl/dmap_write_queue.sv",
    "build/eco/src/rtl/dmap_schedule.sv",
    "build/eco/src/rtl/dmap_table_writer.sv",
    "build/eco/src/rtl/dmap_in_reorder.sv",
    "build/eco/src/rtl/dmap_out_reorder.sv",
    "build/eco/src/rtl/dmap.sv"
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
      "model": "build/eco/src/sim/fakeram7_128x64.sv"
    },
    {
      "name": "fakeregfile_32x46",
      "model": "build/eco/src/sim/fakeregfile_32x46.sv"
    }
  ],
  "bench": {
    "top": "dmap_tb",
    "files": [
      "build/eco/src/tb/dmap_tb.sv"
    ],
    "inc": [
      "build/eco/src/tb"
    ],
    "data": [
      "build/eco/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle_positions,pages",
      "+test=overrun,stream_errors",
      "+test=corners",
      "+test=llr_sign,table_pair",
      "+test=ahb,table_rate",
      "+test=reset_core",
      "+test=reset_fabric,reset_fabric_queue",
      "+test=reset_both",
      "+test=reset_core +seed=2",
      "+test=reset_both +seed=2",
      "+test=reset_sign,reset_cut_write"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco/src/model/dmap_model.py",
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
