{
  "top": "shire_tf",
  "files": [
    "build/sram_gate/src/rtl/tf_clock_gate.v",
    "build/sram_gate/src/rtl/tf_sram.v",
    "build/sram_gate/src/rtl/tf_stall.v",
    "build/sram_gate/src/rtl/tf_request.v",
    "build/sram_gate/src/rtl/tf_brick_tags.v",
    "build/sram_gate/src/rtl/tf_miss_fill.v",
    "build/sram_gate/src/rtl/tf_weights.v",
    "build/sram_gate/src/rtl/tf_issue.v",
    "build/sram_gate/src/rtl/tf_bank.v",
    "build/sram_gate/src/rtl/tf_select.v",
    "build/sram_gate/src/rtl/tf_engine.v",
    "build/sram_gate/src/rtl/tf_tree.v",
    "build/sram_gate/src/rtl/tf_result.v",
    "build/sram_gate/src/rtl/shire_tf.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "tex_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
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
      "build/sram_gate/src/tb/tf_reference.sv",
      "build/sram_gate/src/tb/tf_scoreboard.sv",
      "build/sram_gate/src/tb/tf_l1_model.sv",
      "build/sram_gate/src/tb/tf_sram_monitor.sv",
      "build/sram_gate/src/tb/shire_tf_tb.sv"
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
  "model": "build/sram_gate/src/model/arithmetic.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/speed.mk",
    "sdc": [
      "constraints/func_speed.sdc",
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
