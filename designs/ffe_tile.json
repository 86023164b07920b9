{
  "top": "ffe_tile",
  "files": [
    "rtl/ffe_pkg.sv",
    "rtl/ffe_clock_gate.sv",
    "rtl/ffe_tile_table.sv",
    "rtl/ffe_tile_select.sv",
    "rtl/ffe_tile_compress.sv",
    "rtl/ffe_tile_lane.sv",
    "rtl/ffe_tile_slicer.sv",
    "rtl/ffe_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.889,
      "target_ns": 0.889
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ffe_tb",
    "files": [
      "rtl/ffe_pkg.sv",
      "rtl/ffe_clock_gate.sv",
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
      "rtl/ffe_top.sv",
      "tb/ffe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_tile0",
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
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/ffe_tile/config.mk",
    "sdc": [
      "flow/ffe_tile/ffe_tile_func.sdc"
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