{
  "top": "prach_analyzer",
  "files": [
    "rtl/sram_256x64.sv",
    "rtl/sram_256x32.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/butterfly.sv",
    "rtl/fft_engine.sv",
    "rtl/float_convert.sv",
    "rtl/lane_readout.sv",
    "rtl/peak_tracker.sv",
    "rtl/lane.sv",
    "rtl/axis_ingest.sv",
    "rtl/correlator.sv",
    "rtl/root_store.sv",
    "rtl/record_merge.sv",
    "rtl/apb_bridge.sv",
    "rtl/ctrl_regs.sv",
    "rtl/prach_analyzer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "prach_analyzer_tb",
    "files": [
      "tb/prach_analyzer_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=formats +seed=1",
      "+test=formats +seed=2",
      "+test=apb",
      "+test=swap",
      "+test=resets +seed=1",
      "+test=resets +seed=2",
      "+test=drops +seed=1",
      "+test=drops +seed=2",
      "+test=review",
      "+test=edges",
      "+test=saturate"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/prach_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/prach_analyzer.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_interval_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
