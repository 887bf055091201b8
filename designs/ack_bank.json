{
  "top": "ack_bank",
  "files": [
    "rtl/ack_pkg.sv",
    "rtl/lib/sram_64x256.sv",
    "rtl/lib/sram_128x64.sv",
    "rtl/bank/*.sv"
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
    "port": "rst",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "ack_tracker_tb",
    "files": [
      "rtl/lib/reset_sync.sv",
      "rtl/lib/clock_divider.sv",
      "rtl/lib/clock_mux.sv",
      "rtl/lib/clock_gate.sv",
      "rtl/spine/*.sv",
      "rtl/ack_tracker.sv",
      "tb/ack_tracker_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.g_bank[0].u_bank",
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
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/ack_bank.func.sdc"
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
