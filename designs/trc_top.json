{
  "top": "trc_top",
  "files": [
    "rtl/common/trc_clock_gate.sv",
    "rtl/common/trc_line_store.sv",
    "rtl/common/trc_lut_bank.sv",
    "rtl/common/trc_sync.sv",
    "rtl/lane/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.714,
      "target_ns": 0.714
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
      "sync": true
    }
  ],
  "bench": {
    "top": "trc_tb",
    "files": [
      "tb/trc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=bubbles",
      "+test=stalls",
      "+test=table",
      "+test=halo",
      "+test=swaths",
      "+test=skip",
      "+test=core_reset",
      "+test=reset_start",
      "+test=ahb_reset",
      "+test=drift",
      "+test=edge"
    ]
  },
  "spec": "doc/specification.rst",
  "model": null,
  "macros": [
    "trc_lane",
    "fakeregfile_128x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/trc_top.sdc"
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
