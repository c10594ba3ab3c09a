rtl/tf_clock_gate.v
rtl/tf_sram.v
rtl/tf_stall.v
rtl/tf_request.v
rtl/tf_brick_tags.v
rtl/tf_miss_fill.v
rtl/tf_weights.v
rtl/tf_issue.v
rtl/tf_bank.v
rtl/tf_select.v
rtl/tf_engine.v
rtl/tf_tree.v
rtl/tf_result.v
rtl/shire_tf.v
