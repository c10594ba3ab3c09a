{
  "top": "shire_tf",
  "files": [
    "build/eco/src/rtl/tf_clock_gate.v",
    "build/eco/src/rtl/tf_sram.v",
    "build/eco/src/rtl/tf_stall.v",
    "build/eco/src/rtl/tf_request.v",
    "build/eco/src/rtl/tf_brick_tags.v",
    "build/eco/src/rtl/tf_miss_fill.v",
    "build/eco/src/rtl/tf_weights.v",
    "build/eco/src/rtl/tf_issue.v",
    "build/eco/src/rtl/tf_bank.v",
    "build/eco/src/rtl/tf_select.v",
    "build/eco/src/rtl/tf_engine.v",
    "build/eco/src/rtl/tf_tree.v",
    "build/eco/src/rtl/tf_result.v",
    "build/eco/src/rtl/shire_tf.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "tex_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "shire_tf_tb",
    "files": [
      "build/eco/src/tb/tf_reference.sv",
      "build/eco/src/tb/tf_scoreboard.sv",
      "build/eco/src/tb/tf_l1_model.sv",
      "build/eco/src/tb/tf_sram_monitor.sv",
      "build/eco/src/tb/shire_tf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 2,
    "plusargs": [
      "+test=workload",
      "+test=edges +seed=1",
      "+test=stalls +seed=2",
      "+test=misses +seed=3",
      "+test=config +seed=4",
      "+test=reset +seed=5",
      "+test=golden",
      "+test=protocol",
      "+test=stalls +seed=12",
      "+test=misses +seed=13",
      "+test=config +seed=14",
      "+test=reset +seed=15"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/model/arithmetic.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_clocks_per_sample",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
