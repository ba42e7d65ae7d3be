{
  "top": "bowral_fsc",
  "files": [
    "rtl/lib/*.sv",
    "rtl/lane/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8888,
      "target_ns": 0.8888
    },
    {
      "port": "lane_clk_0",
      "period_ns": 6.0,
      "target_ns": 6.0
    },
    {
      "port": "lane_clk_1",
      "period_ns": 6.0,
      "target_ns": 6.0
    },
    {
      "port": "lane_clk_2",
      "period_ns": 6.0,
      "target_ns": 6.0
    },
    {
      "port": "lane_clk_3",
      "period_ns": 6.0,
      "target_ns": 6.0
    },
    {
      "port": "sdi_clk",
      "period_ns": 3.367,
      "target_ns": 3.367
    },
    {
      "port": "scan_clk",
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
      "port": "lane_rst_n_0",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n_1",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n_2",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n_3",
      "active": "low",
      "sync": false
    },
    {
      "port": "sdi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bowral_fsc_tb",
    "files": [
      "tb/bowral_fsc_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases/*"
    ],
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
    "frl_lane",
    "fakeregfile_128x64",
    "fakeram7_256x256",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/bowral_fsc/config.mk",
    "sdc": [
      "sdc/bowral_fsc.func.sdc"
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
