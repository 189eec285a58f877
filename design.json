{
  "top": "bangkok_bss",
  "files": [
    "rtl/bss_sync.sv",
    "rtl/bss_reset_sync.sv",
    "rtl/bss_clock_gate.sv",
    "rtl/bss_sram.sv",
    "rtl/bss_src_port.sv",
    "rtl/bss_buffer.sv",
    "rtl/bss_src_sync.sv",
    "rtl/bss_read_arb.sv",
    "rtl/bss_quality.sv",
    "rtl/bss_correlator.sv",
    "rtl/bss_rejoin.sv",
    "rtl/bss_search.sv",
    "rtl/bss_tracker.sv",
    "rtl/bss_combiner.sv",
    "rtl/bss_ring.sv",
    "rtl/bangkok_bss.sv"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.68,
      "target_ns": 8.68
    },
    {
      "port": "src_clk0",
      "period_ns": 52.08,
      "target_ns": 52.08
    },
    {
      "port": "src_clk1",
      "period_ns": 52.08,
      "target_ns": 52.08
    },
    {
      "port": "src_clk2",
      "period_ns": 52.08,
      "target_ns": 52.08
    },
    {
      "port": "src_clk3",
      "period_ns": 52.08,
      "target_ns": 52.08
    },
    {
      "port": "ring_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "src_lock0",
      "active": "low",
      "sync": false
    },
    {
      "port": "src_lock1",
      "active": "low",
      "sync": false
    },
    {
      "port": "src_lock2",
      "active": "low",
      "sync": false
    },
    {
      "port": "src_lock3",
      "active": "low",
      "sync": false
    },
    {
      "port": "test_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bangkok_bss_tb",
    "files": [
      "tb/bangkok_bss_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 8,
    "plusargs": [
      "+test=workload",
      "+test=rate1m",
      "+test=fade",
      "+test=lead",
      "+test=late",
      "+test=spread",
      "+test=lockstep",
      "+test=slips",
      "+test=ring",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+7",
      "+test=search",
      "+test=select"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/bss_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "flow/constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_bit",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
