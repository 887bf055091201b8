{
  "top": "ack_tracker",
  "files": [
    "rtl/ack_pkg.sv",
    "rtl/lib/*.sv",
    "rtl/spine/*.sv",
    "rtl/bank/*.sv",
    "rtl/ack_tracker.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "rst_n",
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
    "top": "ack_tracker_tb",
    "files": [
      "tb/ack_tracker_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=parse",
      "+test=notices",
      "+test=timestamps",
      "+test=registers",
      "+test=latency",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=malformed",
      "+test=contention",
      "+test=workload",
      "+test=random_1",
      "+test=random_2"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/tracker_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_128x64",
    "ack_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/ack_tracker.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_decoder_updates_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
