{
  "top": "acs_core",
  "files": [
    "build/eco/status_clear/rtl/acs_pkg.sv",
    "build/eco/status_clear/rtl/acs_coeff_pkg.sv",
    "build/eco/status_clear/rtl/acs_sync.sv",
    "build/eco/status_clear/rtl/acs_reset_sync.sv",
    "build/eco/status_clear/rtl/acs_clock_gate.sv",
    "build/eco/status_clear/rtl/acs_sram_64x64.sv",
    "build/eco/status_clear/rtl/acs_west_in.sv",
    "build/eco/status_clear/rtl/acs_config.sv",
    "build/eco/status_clear/rtl/acs_sequencer.sv",
    "build/eco/status_clear/rtl/acs_fir.sv",
    "build/eco/status_clear/rtl/acs_requant.sv",
    "build/eco/status_clear/rtl/acs_correlator.sv",
    "build/eco/status_clear/rtl/acs_integrator.sv",
    "build/eco/status_clear/rtl/acs_band.sv",
    "build/eco/status_clear/rtl/acs_count_out.sv",
    "build/eco/status_clear/rtl/acs_readout.sv",
    "build/eco/status_clear/rtl/acs_async_fifo.sv",
    "build/eco/status_clear/rtl/acs_core.sv"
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
      "build/eco/status_clear/tb/acs_core_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/status_clear/tb/vectors"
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
  "model": "build/eco/status_clear/model/acs_model.py",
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
