name,figure,value
hiz_bank,bench_cycles,211629
hiz_bank,bench_quad_tests_per_cycle,1.9971
hiz_bank,bench_test_latency_cycles,9
hiz_bank,bench_test_latency_spread,0
hiz_bank,bench_test_miss_rate,0.058
hiz_bank,bench_update_miss_rate,0.042
hiz_bank,bench_updates_per_cycle,0.4985
hiz_bank,cell_area_um2,4867.37
hiz_bank,core_area_um2,15956.4
hiz_bank,die_area_um2,16513.4
hiz_bank,excepted_endpoints,0
hiz_bank,exceptions,4
hiz_bank,hold_slack_ns,0.004723
hiz_bank,period_ns,0.909
hiz_bank,power_mw,42.5065
hiz_bank,setup_slack_ns,0.003949
hiz_bank,synth_cells,27942
hiz_bank,timed_endpoints,24842
hiz_bank,wire_length_um,272712
hiz_cache,bench_cycles,226197
hiz_cache,bench_quad_tests_per_cycle,1.9981
hiz_cache,bench_test_latency_cycles,9
hiz_cache,bench_test_latency_spread,0
hiz_cache,bench_test_miss_rate,0.056
hiz_cache,bench_update_miss_rate,0.0397
hiz_cache,bench_updates_per_cycle,0.4992
hiz_cache,cell_area_um2,6140.59
hiz_cache,core_area_um2,89962.3
hiz_cache,die_area_um2,92134.6
hiz_cache,excepted_endpoints,290
hiz_cache,exceptions,15
hiz_cache,hold_slack_ns,0.006299
hiz_cache,max_delays_ns,0.909
hiz_cache,period_ns,0.909
hiz_cache,power_mw,203.937
hiz_cache,setup_slack_ns,0.008833
hiz_cache,synth_cells,31668
hiz_cache,timed_endpoints,33294
hiz_cache,wire_length_um,540601
