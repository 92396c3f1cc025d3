{
  "top": "bromo_pec",
  "files": [
    "build/eco1/src/rtl/sync_2ff.sv",
    "build/eco1/src/rtl/cg_clock_gate.sv",
    "build/eco1/src/rtl/sram_256x64.sv",
    "build/eco1/src/rtl/sram_128x64.sv",
    "build/eco1/src/rtl/sram_256x128.sv",
    "build/eco1/src/rtl/sram_256x32.sv",
    "build/eco1/src/rtl/stream_in.sv",
    "build/eco1/src/rtl/fine_convolver.sv",
    "build/eco1/src/rtl/coarse_convolver.sv",
    "build/eco1/src/rtl/dose_scaler.sv",
    "build/eco1/src/rtl/requantizer.sv",
    "build/eco1/src/rtl/stream_out.sv",
    "build/eco1/src/rtl/regs.sv",
    "build/eco1/src/rtl/out_signature.sv",
    "build/eco1/src/rtl/bromo_pec.sv"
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
      "build/eco1/src/model/bromo_pec_model_pkg.sv",
      "build/eco1/src/tb/bromo_pec_tb_pkg.sv",
      "build/eco1/src/tb/bromo_pec_tb.sv"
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
      "+test=delayed_start",
      "+test=signature"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco1/src/model/bromo_pec_model_pkg.sv",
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
