{
  "top": "zunyite_sfa",
  "files": [
    "rtl/sfa_pkg.sv",
    "rtl/sfa_bank.sv",
    "rtl/sfa_clock_gate.sv",
    "rtl/sfa_gather.sv",
    "rtl/sfa_hom_engine.sv",
    "rtl/sfa_homography.sv",
    "rtl/sfa_integrator.sv",
    "rtl/sfa_lane.sv",
    "rtl/sfa_mbist.sv",
    "rtl/sfa_outpack.sv",
    "rtl/sfa_passthru.sv",
    "rtl/sfa_regs.sv",
    "rtl/sfa_reset_sync.sv",
    "rtl/sfa_rowbuf.sv",
    "rtl/sfa_sram_256x128.sv",
    "rtl/sfa_sync.sv",
    "rtl/zunyite_sfa.sv"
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
      "tb/zunyite_sfa_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 5,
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
      "+test=bist"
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
