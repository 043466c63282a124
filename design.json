{
  "top": "nosing_exu",
  "files": [
    "rtl/exu_pkg.sv",
    "rtl/exu_sync.sv",
    "rtl/exu_clock_gate.sv",
    "rtl/exu_rf_macro.sv",
    "rtl/exu_ahb_err_handshake.sv",
    "rtl/exu_ahb_snapshot.sv",
    "rtl/exu_ahb_regs.sv",
    "rtl/exu_ibuf.sv",
    "rtl/exu_pick.sv",
    "rtl/exu_rf_write.sv",
    "rtl/exu_ipipe.sv",
    "rtl/exu_lsu_port.sv",
    "rtl/exu_mul_array.sv",
    "rtl/exu_fadd.sv",
    "rtl/exu_fmul.sv",
    "rtl/exu_mau.sv",
    "rtl/nosing_exu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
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
    "top": "nosing_exu_tb",
    "files": [
      "model/exu_model_pkg.sv",
      "tb/exu_tb_pkg.sv",
      "tb/exu_tb_protocol.sv",
      "tb/exu_tb_ahb.sv",
      "tb/nosing_exu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=reset_core",
      "+test=reset_ahb",
      "+test=enables",
      "+test=backpressure",
      "+test=errors",
      "+test=mau",
      "+test=hazards",
      "+test=branches",
      "+test=slot_hold"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/exu_model_pkg.sv",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
