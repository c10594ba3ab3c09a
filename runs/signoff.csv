name,figure,value
shire_tf,bench_clocks_per_sample,5.135
shire_tf,bench_idle_end_ns,12832
shire_tf,bench_idle_start_ns,10832
shire_tf,bench_latency_clocks,24
shire_tf,bench_load_end_ns,10832
shire_tf,bench_load_start_ns,24
shire_tf,bench_workload_misses,16
shire_tf,bench_workload_samples,2104
shire_tf,cell_area_um2,9779.13
shire_tf,core_area_um2,27191.1
shire_tf,die_area_um2,28665.4
shire_tf,excepted_endpoints,0
shire_tf,exceptions,2
shire_tf,hold_slack_ns,0.005504
shire_tf,period_ns,1
shire_tf,power_mw,43.7162
shire_tf,setup_slack_ns,0.030321
shire_tf,synth_cells,47180
shire_tf,timed_endpoints,55946
shire_tf,wire_length_um,457711
shire_tf_clock_power,bench_clocks_per_sample,5.135
shire_tf_clock_power,bench_idle_end_ns,12832
shire_tf_clock_power,bench_idle_start_ns,10832
shire_tf_clock_power,bench_latency_clocks,24
shire_tf_clock_power,bench_load_end_ns,10832
shire_tf_clock_power,bench_load_start_ns,24
shire_tf_clock_power,bench_workload_misses,16
shire_tf_clock_power,bench_workload_samples,2104
shire_tf_clock_power,cell_area_um2,9428.75
shire_tf_clock_power,core_area_um2,27191.1
shire_tf_clock_power,die_area_um2,28665.4
shire_tf_clock_power,excepted_endpoints,0
shire_tf_clock_power,exceptions,2
shire_tf_clock_power,hold_slack_ns,0.008427
shire_tf_clock_power,period_ns,1
shire_tf_clock_power,power_mw,50.013
shire_tf_clock_power,setup_slack_ns,0.032516
shire_tf_clock_power,synth_cells,47203
shire_tf_clock_power,timed_endpoints,55974
shire_tf_clock_power,wire_length_um,443576
shire_tf_eco,bench_clocks_per_sample,5.135
shire_tf_eco,bench_idle_end_ns,12832
shire_tf_eco,bench_idle_start_ns,10832
shire_tf_eco,bench_latency_clocks,24
shire_tf_eco,bench_load_end_ns,10832
shire_tf_eco,bench_load_start_ns,24
shire_tf_eco,bench_workload_misses,16
shire_tf_eco,bench_workload_samples,2104
shire_tf_eco,cell_area_um2,9806.41
shire_tf_eco,core_area_um2,27191.1
shire_tf_eco,die_area_um2,28665.4
shire_tf_eco,excepted_endpoints,0
shire_tf_eco,exceptions,2
shire_tf_eco,hold_slack_ns,0.005523
shire_tf_eco,period_ns,1
shire_tf_eco,power_mw,43.728
shire_tf_eco,setup_slack_ns,0.027853
shire_tf_eco,synth_cells,47339
shire_tf_eco,timed_endpoints,55958
shire_tf_eco,wire_length_um,460333
shire_tf_speed,bench_clocks_per_sample,5.135
shire_tf_speed,bench_idle_end_ns,11677.1
shire_tf_speed,bench_idle_start_ns,9857.12
shire_tf_speed,bench_latency_clocks,24
shire_tf_speed,bench_load_end_ns,9857.12
shire_tf_speed,bench_load_start_ns,21.84
shire_tf_speed,bench_workload_misses,16
shire_tf_speed,bench_workload_samples,2104
shire_tf_speed,cell_area_um2,9678.7
shire_tf_speed,core_area_um2,27191.1
shire_tf_speed,die_area_um2,28665.4
shire_tf_speed,excepted_endpoints,0
shire_tf_speed,exceptions,2
shire_tf_speed,hold_slack_ns,0.00343
shire_tf_speed,period_ns,0.909
shire_tf_speed,power_mw,55.8612
shire_tf_speed,setup_slack_ns,0.034319
shire_tf_speed,synth_cells,48267
shire_tf_speed,timed_endpoints,56134
shire_tf_speed,wire_length_um,468933
shire_tf_sram_gate,bench_clocks_per_sample,5.135
shire_tf_sram_gate,bench_idle_end_ns,12832
shire_tf_sram_gate,bench_idle_start_ns,10832
shire_tf_sram_gate,bench_latency_clocks,24
shire_tf_sram_gate,bench_load_end_ns,10832
shire_tf_sram_gate,bench_load_start_ns,24
shire_tf_sram_gate,bench_workload_misses,16
shire_tf_sram_gate,bench_workload_samples,2104
shire_tf_sram_gate,cell_area_um2,9808.86
shire_tf_sram_gate,core_area_um2,27191.1
shire_tf_sram_gate,die_area_um2,28665.4
shire_tf_sram_gate,excepted_endpoints,0
shire_tf_sram_gate,exceptions,2
shire_tf_sram_gate,hold_slack_ns,0.00448
shire_tf_sram_gate,period_ns,1
shire_tf_sram_gate,power_mw,52.9102
shire_tf_sram_gate,setup_slack_ns,0.027849
shire_tf_sram_gate,synth_cells,47203
shire_tf_sram_gate,timed_endpoints,55974
shire_tf_sram_gate,wire_length_um,460513
