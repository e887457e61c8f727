{
  "top": "chitose_sdh",
  "files": [
    "rtl/sdh_sync.sv",
    "rtl/sdh_reset_sync.sv",
    "rtl/sdh_clock_gate.sv",
    "rtl/sdh_sram_256x128.sv",
    "rtl/sdh_rf_64x64.sv",
    "rtl/sdh_fence.sv",
    "rtl/sdh_lookup.sv",
    "rtl/sdh_bank.sv",
    "rtl/sdh_xbar.sv",
    "rtl/sdh_migrate_in.sv",
    "rtl/sdh_migrate_out.sv",
    "rtl/sdh_control.sv",
    "rtl/sdh_cdc.sv",
    "rtl/sdh_ahb_regs.sv",
    "rtl/chitose_sdh.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "hclk",
      "period_ns": 4.0,
      "target_ns": 4.0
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
  "bench": {
    "top": "chitose_sdh_tb",
    "files": [
      "tb/sdh_ref_pkg.sv",
      "tb/chitose_sdh_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=fence",
      "+test=throttle",
      "+test=parity",
      "+test=backinv",
      "+test=closing",
      "+test=migrate",
      "+test=regs",
      "+test=reset_clk",
      "+test=reset_hclk",
      "+test=one_bank"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/sdh_ref_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "tools/synth.mk",
    "sdc": [
      "constraints/1g2/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_migrate_in_entries_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
