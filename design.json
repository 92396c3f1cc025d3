{
  "top": "bromo_pec",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/cg_clock_gate.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_128x64.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x32.sv",
    "rtl/stream_in.sv",
    "rtl/fine_convolver.sv",
    "rtl/coarse_convolver.sv",
    "rtl/dose_scaler.sv",
    "rtl/requantizer.sv",
    "rtl/stream_out.sv",
    "rtl/regs.sv",
    "rtl/bromo_pec.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "hclk",
      "period_ns": 2.0,
      "target_ns": 2.0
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
      "sync": false
    }
  ],
  "bench": {
    "top": "bromo_pec_tb",
    "files": [
      "model/bromo_pec_model_pkg.sv",
      "tb/bromo_pec_tb_pkg.sv",
      "tb/bromo_pec_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=7",
      "+test=kernel_writes",
      "+test=resets",
      "+test=frame_end",
      "+test=seams",
      "+test=saturation",
      "+test=malformed",
      "+test=register_map",
      "+test=coarse_rows",
      "+test=delayed_start"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/bromo_pec_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64",
    "fakeram_256x128",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/bromo_pec_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_band_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
