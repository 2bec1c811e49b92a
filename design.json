{
  "top": "m2l",
  "files": [
    "rtl/m2l_pkg.sv",
    "rtl/m2l.sv",
    "rtl/m2l_accbank.sv",
    "rtl/m2l_apb.sv",
    "rtl/m2l_bcast.sv",
    "rtl/m2l_clock_gate.sv",
    "rtl/m2l_cmac.sv",
    "rtl/m2l_lane.sv",
    "rtl/m2l_leout.sv",
    "rtl/m2l_mpload.sv",
    "rtl/m2l_opbuf.sv",
    "rtl/m2l_opram.sv",
    "rtl/m2l_round.sv",
    "rtl/m2l_seq.sv",
    "rtl/m2l_stall.sv",
    "rtl/m2l_status_sync.sv",
    "rtl/m2l_sync.sv",
    "rtl/m2l_workbank.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "m2l_tb",
    "files": [
      "tb/m2l_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=stalls",
      "+test=emitwait",
      "+test=malformed",
      "+test=apb",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_min +seed=3",
      "+test=stallend",
      "+test=snapshot"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/m2l_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/m2l_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_step_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
