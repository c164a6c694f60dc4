{
  "top": "lli_top",
  "files": [
    "rtl/common/lli_h3.v",
    "rtl/common/lli_sync2.v",
    "rtl/common/lli_clock_gate.v",
    "rtl/common/lli_bank_ram.v",
    "rtl/common/lli_bloom_regfile.v",
    "rtl/common/lli_page_ram.v",
    "rtl/shard/*.v",
    "rtl/top/*.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "reg_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "lli_tb",
    "files": [
      "tb/lli_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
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
    "lli_shard",
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "mk/flow.mk",
    "sdc": [
      "constraints/lli_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lookup_rate",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
