{
  "top": "ptw_top",
  "files": [
    "rtl/ptw_pkg.sv",
    "rtl/ptw_sram_1p.sv",
    "rtl/ptw_sram_2p.sv",
    "rtl/ptw_clock_gate.sv",
    "rtl/ptw_sync.sv",
    "rtl/ptw_reset_sync.sv",
    "rtl/ptw_reg_bridge.sv",
    "rtl/ptw_context.sv",
    "rtl/ptw_fault.sv",
    "rtl/ptw_axi_read.sv",
    "rtl/ptw_walk_cache.sv",
    "rtl/ptw_ingress.sv",
    "rtl/ptw_lookup.sv",
    "rtl/ptw_walk_slot.sv",
    "rtl/ptw_walker.sv",
    "rtl/ptw_park.sv",
    "rtl/ptw_replay.sv",
    "rtl/ptw_egress.sv",
    "rtl/ptw_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "clk_reg",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ptw_tb",
    "files": [
      "model/ptw_model_pkg.sv",
      "tb/ptw_tb_pkg.sv",
      "tb/ptw_tests_pkg.sv",
      "tb/ptw_axi_responder.sv",
      "tb/ptw_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=one_stream,merge_window",
      "+test=starve",
      "+test=background",
      "+test=mixed +seed=1",
      "+test=faults",
      "+test=invalidate",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=registers",
      "+test=full_queue,commit_race",
      "+test=drain_rate"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/ptw_model_pkg.sv",
  "macros": [
    "fakeram7_128x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/ptw_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hit_throughput_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
