{
  "top": "acs_core",
  "files": [
    "rtl/acs_pkg.sv",
    "rtl/acs_coeff_pkg.sv",
    "rtl/acs_sync.sv",
    "rtl/acs_reset_sync.sv",
    "rtl/acs_clock_gate.sv",
    "rtl/acs_sram_64x64.sv",
    "rtl/acs_west_in.sv",
    "rtl/acs_config.sv",
    "rtl/acs_sequencer.sv",
    "rtl/acs_fir.sv",
    "rtl/acs_requant.sv",
    "rtl/acs_correlator.sv",
    "rtl/acs_integrator.sv",
    "rtl/acs_band.sv",
    "rtl/acs_count_out.sv",
    "rtl/acs_readout.sv",
    "rtl/acs_async_fifo.sv",
    "rtl/acs_core.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.518,
      "target_ns": 7.518
    },
    {
      "port": "link_clk",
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
      "port": "link_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "acs_core_tb",
    "files": [
      "tb/acs_core_tb.sv"
    ],
    "inc": [],
    "data": [
      "tb/vectors"
    ],
    "seconds": 3,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=config",
      "+test=enables",
      "+test=tags",
      "+test=backpressure",
      "+test=gaps",
      "+test=reset_core",
      "+test=reset_link",
      "+test=reset_both",
      "+test=link_sweep",
      "+test=saturation"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/acs_model.py",
  "macros": [
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/acs_core.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
