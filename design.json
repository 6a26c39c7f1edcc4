{
  "top": "loquat_duc",
  "files": [
    "rtl/duc_band_coef_pkg.sv",
    "rtl/duc_secded_pkg.sv",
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
    "rtl/duc_band.sv",
    "rtl/duc_clkmux.sv",
    "rtl/duc_sync.sv",
    "rtl/duc_rst_sync.sv",
    "rtl/duc_reset_branch.sv",
    "rtl/duc_reset_pipe.sv",
    "rtl/duc_gated_register.sv",
    "rtl/duc_event_counter.sv",
    "rtl/duc_stream_fifo.sv",
    "rtl/duc_secded_encode.sv",
    "rtl/duc_secded_decode.sv",
    "rtl/duc_stream.sv",
    "rtl/duc_dline_ram.sv",
    "rtl/duc_column.sv",
    "rtl/duc_fclk_driver.sv",
    "rtl/duc_lane.sv",
    "rtl/duc_apply_branch.sv",
    "rtl/duc_ctrl_node.sv",
    "rtl/duc_ring_west.sv",
    "rtl/duc_ring_east.sv",
    "rtl/loquat_duc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.93,
      "target_ns": 0.93
    },
    {
      "port": "ring_clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "scan_clk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "loquat_duc_tb",
    "files": [
      "model/duc_model_pkg.sv",
      "tb/duc_bench_pkg.sv",
      "tb/loquat_duc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=ring_access",
      "+test=delay",
      "+test=ecc",
      "+test=underflow",
      "+test=fullscale",
      "+test=training",
      "+test=apply_phase",
      "+test=bridge_race"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/duc_model_pkg.sv",
  "macros": [
    "fakeram7_2048x39",
    "duc_band"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/loquat_duc/config.mk",
    "sdc": [
      "constraints/loquat_duc.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lane_samples_per_cycle",
    "claimed": 2.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
