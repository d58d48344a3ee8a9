{
  "top": "zunyite_sfa",
  "files": [
    "build/eco2/rtl/sfa_pkg.sv",
    "build/eco2/rtl/sfa_bank.sv",
    "build/eco2/rtl/sfa_clock_gate.sv",
    "build/eco2/rtl/sfa_gather.sv",
    "build/eco2/rtl/sfa_hom_engine.sv",
    "build/eco2/rtl/sfa_homography.sv",
    "build/eco2/rtl/sfa_integrator.sv",
    "build/eco2/rtl/sfa_lane.sv",
    "build/eco2/rtl/sfa_mbist.sv",
    "build/eco2/rtl/sfa_outpack.sv",
    "build/eco2/rtl/sfa_passthru.sv",
    "build/eco2/rtl/sfa_regs.sv",
    "build/eco2/rtl/sfa_reset_sync.sv",
    "build/eco2/rtl/sfa_rowbuf.sv",
    "build/eco2/rtl/sfa_sram_256x128.sv",
    "build/eco2/rtl/sfa_sync.sv",
    "build/eco2/rtl/zunyite_sfa.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.7092,
      "target_ns": 0.7092
    },
    {
      "port": "hclk",
      "period_ns": 2.857,
      "target_ns": 2.857
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "zunyite_sfa_tb",
    "files": [
      "build/eco2/tb/zunyite_sfa_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 6,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=1",
      "+test=holdout",
      "+test=edges",
      "+test=config",
      "+test=roll",
      "+test=core_reset",
      "+test=resync",
      "+test=fabric_reset",
      "+test=bist",
      "+test=bist_diag",
      "+test=bist_reset"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/sfa_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "pixels_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
