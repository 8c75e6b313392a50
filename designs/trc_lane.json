{
  "top": "trc_lane",
  "files": [
    "rtl/common/trc_clock_gate.sv",
    "rtl/common/trc_line_store.sv",
    "rtl/common/trc_lut_bank.sv",
    "rtl/common/trc_sync.sv",
    "rtl/lane/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.714,
      "target_ns": 0.714
    }
  ],
  "reset": {
    "port": "rst",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "trc_tb",
    "files": [
      "rtl/top/*.sv",
      "tb/trc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_lane_0",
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
    "fakeregfile_128x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/trc_lane.sdc"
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
