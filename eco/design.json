{
  "top": "rxl_top",
  "files": [
    "build/eco/src/rtl/rxl_pkg.sv",
    "build/eco/src/rtl/rxl_sync.sv",
    "build/eco/src/rtl/rxl_rst_sync.sv",
    "build/eco/src/rtl/rxl_clk_mux.sv",
    "build/eco/src/rtl/rxl_clk_gate.sv",
    "build/eco/src/rtl/rxl_sram_256x128.sv",
    "build/eco/src/rtl/rxl_sram_256x64.sv",
    "build/eco/src/rtl/rxl_sram_256x32.sv",
    "build/eco/src/rtl/rxl_ingress.sv",
    "build/eco/src/rtl/rxl_order.sv",
    "build/eco/src/rtl/rxl_hdr_buf.sv",
    "build/eco/src/rtl/rxl_dat_buf.sv",
    "build/eco/src/rtl/rxl_egress.sv",
    "build/eco/src/rtl/rxl_regs.sv",
    "build/eco/src/rtl/rxl_cdc.sv",
    "build/eco/src/rtl/rxl_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "lclk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "hclk",
      "period_ns": 3.333,
      "target_ns": 3.333
    },
    {
      "port": "sclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "lrst_n",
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
    "top": "rxl_tb",
    "files": [
      "build/eco/src/tb/rxl_tb_pkg.sv",
      "build/eco/src/tb/rxl_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=traffic",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=pairs",
      "+test=fence",
      "+test=hreset",
      "+test=lreset",
      "+test=idle_credit",
      "+test=regs",
      "+test=capacity",
      "+test=contention"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/rxl_ref.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/rxl_top_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
