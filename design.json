{
  "top": "tarawa_pnc",
  "files": [
    "rtl/tarawa_ahb_slave.v",
    "rtl/tarawa_clock_gate.v",
    "rtl/tarawa_config_crossing.v",
    "rtl/tarawa_iq_adapt.v",
    "rtl/tarawa_iq_corrector.v",
    "rtl/tarawa_phase_interp.v",
    "rtl/tarawa_pilot_estimator.v",
    "rtl/tarawa_pnc.v",
    "rtl/tarawa_readback_crossing.v",
    "rtl/tarawa_registers.v",
    "rtl/tarawa_reset_sync.v",
    "rtl/tarawa_ring_buffer.v",
    "rtl/tarawa_sine_table.v",
    "rtl/tarawa_sram.v",
    "rtl/tarawa_sync.v",
    "rtl/tarawa_tracking.v",
    "rtl/tarawa_tracking_loop.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "hclk",
      "period_ns": 5.0,
      "target_ns": 5.0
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
    "top": "tarawa_pnc_tb",
    "files": [
      "tb/tarawa_pnc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=bpsk_cadence",
      "+test=qpsk_step",
      "+test=qam16_step",
      "+test=late",
      "+test=drop_freeze",
      "+test=config",
      "+test=saturate",
      "+test=clk_reset",
      "+test=hclk_reset",
      "+test=overlap_reset",
      "+test=reset_timings"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tarawa_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/tarawa_pnc_func.sdc"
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
