{
  "top": "ffe_top",
  "files": [
    "rtl/ffe_pkg.sv",
    "rtl/ffe_clock_gate.sv",
    "rtl/ffe_tile_table.sv",
    "rtl/ffe_tile_select.sv",
    "rtl/ffe_tile_compress.sv",
    "rtl/ffe_tile_lane.sv",
    "rtl/ffe_tile_slicer.sv",
    "rtl/ffe_tile.sv",
    "rtl/ffe_reset_sync.sv",
    "rtl/ffe_clock_mux.sv",
    "rtl/ffe_clk_rst.sv",
    "rtl/ffe_feeder.sv",
    "rtl/ffe_output.sv",
    "rtl/ffe_adapt_precompute.sv",
    "rtl/ffe_adapt_master.sv",
    "rtl/ffe_adapt.sv",
    "rtl/ffe_capture_ram.sv",
    "rtl/ffe_capture.sv",
    "rtl/ffe_axi_port.sv",
    "rtl/ffe_csr.sv",
    "rtl/ffe_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "clk_cfg",
      "period_ns": 1.778,
      "target_ns": 1.778
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "s_axi_aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ffe_tb",
    "files": [
      "tb/ffe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=gaps",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=thresholds",
      "+test=rail",
      "+test=capture",
      "+test=adapt_off",
      "+test=early_enable",
      "+test=registers"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/ffe_model.py",
  "macros": [
    "fakeram_256x64",
    "ffe_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ffe_top/config.mk",
    "sdc": [
      "flow/ffe_top/ffe_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbols_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "A Scalable and Hardware-Efficient Architecture for Digitally Adaptive Electronic Dispersion Compensation"
    ]
  }
}