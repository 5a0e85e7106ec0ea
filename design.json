{
  "top": "tabora_rcb",
  "files": [
    "rtl/rcb_sincos_pkg.sv",
    "rtl/rcb_acc.sv",
    "rtl/rcb_cmul.sv",
    "rtl/rcb_corr.sv",
    "rtl/rcb_ctx_table.sv",
    "rtl/rcb_drift.sv",
    "rtl/rcb_icg.sv",
    "rtl/rcb_in.sv",
    "rtl/rcb_out.sv",
    "rtl/rcb_phasor.sv",
    "rtl/rcb_regport.sv",
    "rtl/rcb_reset_sync.sv",
    "rtl/rcb_rf_32x46.sv",
    "rtl/rcb_sram_256x64.sv",
    "rtl/rcb_sync.sv",
    "rtl/tabora_rcb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8138,
      "target_ns": 0.8138
    },
    {
      "port": "cfg_clk",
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
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tabora_rcb_tb",
    "files": [
      "tb/tabora_rcb_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=bubbles",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=regport",
      "+test=errors",
      "+test=review",
      "+test=wrap_carrier",
      "+test=saturation",
      "+test=ctx_write",
      "+test=pilot"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rcb_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_re_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "My 31% Speed-up By Hand-Tweaking DW Arithmetic (ESNUG 393, item 11)"
    ]
  }
}
