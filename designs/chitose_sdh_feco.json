{
  "top": "chitose_sdh",
  "files": [
    "build/feco/src/rtl/sdh_sync.sv",
    "build/feco/src/rtl/sdh_reset_sync.sv",
    "build/feco/src/rtl/sdh_clock_gate.sv",
    "build/feco/src/rtl/sdh_sram_256x128.sv",
    "build/feco/src/rtl/sdh_rf_64x64.sv",
    "build/feco/src/rtl/sdh_fence.sv",
    "build/feco/src/rtl/sdh_kept_store.sv",
    "build/feco/src/rtl/sdh_lookup.sv",
    "build/feco/src/rtl/sdh_bank.sv",
    "build/feco/src/rtl/sdh_xbar.sv",
    "build/feco/src/rtl/sdh_migrate_in.sv",
    "build/feco/src/rtl/sdh_migrate_out.sv",
    "build/feco/src/rtl/sdh_control.sv",
    "build/feco/src/rtl/sdh_cdc.sv",
    "build/feco/src/rtl/sdh_ahb_regs.sv",
    "build/feco/src/rtl/chitose_sdh.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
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
      "build/feco/src/tb/sdh_ref_pkg.sv",
      "build/feco/src/tb/chitose_sdh_tb.sv"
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
  "model": "build/feco/src/tb/sdh_ref_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "tools/synth.mk",
    "sdc": [
      "constraints/feco/func.sdc"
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
