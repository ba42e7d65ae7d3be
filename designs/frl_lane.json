{
  "top": "frl_lane",
  "files": [
    "rtl/lib/*.sv",
    "rtl/lane/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8888,
      "target_ns": 0.8888
    },
    {
      "port": "lane_clk",
      "period_ns": 6.0,
      "target_ns": 6.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "lane_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bowral_fsc_tb",
    "files": [
      "rtl/top/*.sv",
      "tb/bowral_fsc_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases/*"
    ],
    "instance": "dut.u_lane0",
    "plusargs": [
      "+test=workload",
      "+test=raster",
      "+test=rs_errors",
      "+test=skew",
      "+test=lock_loss",
      "+test=config",
      "+test=overflow",
      "+test=reset_lane",
      "+test=reset_core",
      "+test=reset_sdi",
      "+test=reset_all"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/*.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/frl_lane/config.mk",
    "sdc": [
      "sdc/frl_lane.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_line_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
