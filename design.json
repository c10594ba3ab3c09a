{
  "top": "shire_tf",
  "files": [
    "rtl/tf_clock_gate.v",
    "rtl/tf_sram.v",
    "rtl/tf_stall.v",
    "rtl/tf_request.v",
    "rtl/tf_brick_tags.v",
    "rtl/tf_miss_fill.v",
    "rtl/tf_weights.v",
    "rtl/tf_issue.v",
    "rtl/tf_bank.v",
    "rtl/tf_select.v",
    "rtl/tf_engine.v",
    "rtl/tf_tree.v",
    "rtl/tf_result.v",
    "rtl/shire_tf.v"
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
      "tb/tf_reference.sv",
      "tb/tf_scoreboard.sv",
      "tb/tf_l1_model.sv",
      "tb/tf_sram_monitor.sv",
      "tb/shire_tf_tb.sv"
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
  "model": "model/arithmetic.py",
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
