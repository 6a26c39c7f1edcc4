{
  "top": "duc_band",
  "files": [
    "rtl/duc_band_coef_pkg.sv",
    "rtl/duc_clkgate.sv",
    "rtl/duc_mul.sv",
    "rtl/duc_band_fir.sv",
    "rtl/duc_cic_comb.sv",
    "rtl/duc_cic_integrator.sv",
    "rtl/duc_band_cic.sv",
    "rtl/duc_nco_sincos.sv",
    "rtl/duc_band_nco.sv",
    "rtl/duc_band_mixer.sv",
    "rtl/duc_ring_node.sv",
    "rtl/duc_band_regs.sv",
    "rtl/duc_band.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.93,
      "target_ns": 0.93
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "duc_band_tb",
    "files": [
      "model/duc_model_pkg.sv",
      "tb/duc_band_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=basic",
      "+test=apply",
      "+test=ring",
      "+test=saturation",
      "+test=counter_limit",
      "+test=tones",
      "+test=reset",
      "+test=reset +seed=2",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/duc_model_pkg.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/duc_band/config.mk",
    "sdc": [
      "constraints/duc_band.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
