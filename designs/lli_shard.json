{
  "top": "lli_shard",
  "files": [
    "rtl/common/lli_h3.v",
    "rtl/common/lli_clock_gate.v",
    "rtl/common/lli_bank_ram.v",
    "rtl/common/lli_bloom_regfile.v",
    "rtl/shard/*.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "lli_tb",
    "files": [
      "rtl/common/lli_sync2.v",
      "rtl/common/lli_page_ram.v",
      "rtl/top/*.v",
      "tb/lli_tb.sv"
    ],
    "inc": [
      "rtl",
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_shard0",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random_traffic",
      "+test=drain_stall",
      "+test=ordering",
      "+test=stash",
      "+test=retire",
      "+test=one_shard",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=registers",
      "+test=placement",
      "+test=early_retire"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/lli_ref.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "mk/flow.mk",
    "sdc": [
      "constraints/lli_shard.func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
