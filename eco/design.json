{
  "top": "ptw_top",
  "files": [
    "build/eco/rtl/ptw_pkg.sv",
    "build/eco/rtl/ptw_sram_1p.sv",
    "build/eco/rtl/ptw_sram_2p.sv",
    "build/eco/rtl/ptw_clock_gate.sv",
    "build/eco/rtl/ptw_sync.sv",
    "build/eco/rtl/ptw_reset_sync.sv",
    "build/eco/rtl/ptw_reg_bridge.sv",
    "build/eco/rtl/ptw_context.sv",
    "build/eco/rtl/ptw_fault.sv",
    "build/eco/rtl/ptw_axi_read.sv",
    "build/eco/rtl/ptw_parity_check.sv",
    "build/eco/rtl/ptw_walk_cache.sv",
    "build/eco/rtl/ptw_ingress.sv",
    "build/eco/rtl/ptw_lookup.sv",
    "build/eco/rtl/ptw_walk_slot.sv",
    "build/eco/rtl/ptw_walker.sv",
    "build/eco/rtl/ptw_park.sv",
    "build/eco/rtl/ptw_replay.sv",
    "build/eco/rtl/ptw_egress.sv",
    "build/eco/rtl/ptw_parity_counter.sv",
    "build/eco/rtl/ptw_top.sv"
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
      "build/eco/tb/ptw_tb_pkg.sv",
      "build/eco/tb/ptw_tests_pkg.sv",
      "build/eco/tb/ptw_parity_tests_pkg.sv",
      "build/eco/tb/ptw_axi_responder.sv",
      "build/eco/tb/ptw_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=one_stream,parity_limit",
      "+test=starve",
      "+test=background",
      "+test=mixed +seed=1",
      "+test=faults",
      "+test=invalidate",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=registers",
      "+test=full_queue,parity,parity_walk",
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
