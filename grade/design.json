{
  "top": "zunyite_sfa",
  "files": [
    "build/g1500/src/sfa_pkg.sv",
    "build/g1500/src/sfa_bank.sv",
    "build/g1500/src/sfa_clock_gate.sv",
    "build/g1500/src/sfa_gather.sv",
    "build/g1500/src/sfa_hom_engine.sv",
    "build/g1500/src/sfa_homography.sv",
    "build/g1500/src/sfa_integrator.sv",
    "build/g1500/src/sfa_lane.sv",
    "build/g1500/src/sfa_mbist.sv",
    "build/g1500/src/sfa_outpack.sv",
    "build/g1500/src/sfa_passthru.sv",
    "build/g1500/src/sfa_regs.sv",
    "build/g1500/src/sfa_reset_sync.sv",
    "build/g1500/src/sfa_rowbuf.sv",
    "build/g1500/src/sfa_sram_256x128.sv",
    "build/g1500/src/sfa_sync.sv",
    "build/g1500/src/zunyite_sfa.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.6666,
      "target_ns": 0.6666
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
    "config": "grade/settings.tcl",
    "sdc": [
      "constraints/g1500/func.sdc"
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
