name,figure,value
ivh_hub,bench_ingress_latency_cycles,6
ivh_hub,bench_messages_per_16_cycles,15
ivh_hub,bench_sync_latency_cycles,7
ivh_hub,cell_area_um2,8489.58
ivh_hub,core_area_um2,25067.3
ivh_hub,die_area_um2,26605.1
ivh_hub,excepted_endpoints,152
ivh_hub,exceptions,12
ivh_hub,hold_slack_ns,0.010079
ivh_hub,max_delays_ns,1
ivh_hub,period_ns,1
ivh_hub,power_mw,153.818
ivh_hub,setup_slack_ns,0.03861
ivh_hub,synth_cells,38263
ivh_hub,timed_endpoints,70693
ivh_hub,wire_length_um,586040
ivh_hub_1100,bench_ingress_latency_cycles,6
ivh_hub_1100,bench_messages_per_16_cycles,15
ivh_hub_1100,bench_sync_latency_cycles,7
ivh_hub_1100,cell_area_um2,8715.11
ivh_hub_1100,core_area_um2,25067.3
ivh_hub_1100,die_area_um2,26605.1
ivh_hub_1100,excepted_endpoints,152
ivh_hub_1100,exceptions,12
ivh_hub_1100,hold_slack_ns,0.013694
ivh_hub_1100,max_delays_ns,0.909
ivh_hub_1100,period_ns,0.909
ivh_hub_1100,power_mw,169.441
ivh_hub_1100,setup_slack_ns,0.04607
ivh_hub_1100,synth_cells,38090
ivh_hub_1100,timed_endpoints,73533
ivh_hub_1100,wire_length_um,556613
ivh_hub_compact,bench_ingress_latency_cycles,6
ivh_hub_compact,bench_messages_per_16_cycles,15
ivh_hub_compact,bench_sync_latency_cycles,7
ivh_hub_compact,cell_area_um2,8834.36
ivh_hub_compact,core_area_um2,21204.2
ivh_hub_compact,die_area_um2,22574
ivh_hub_compact,excepted_endpoints,152
ivh_hub_compact,exceptions,12
ivh_hub_compact,hold_slack_ns,0.016742
ivh_hub_compact,max_delays_ns,0.909
ivh_hub_compact,period_ns,0.909
ivh_hub_compact,power_mw,103.222
ivh_hub_compact,setup_slack_ns,0.021011
ivh_hub_compact,synth_cells,38236
ivh_hub_compact,timed_endpoints,73681
ivh_hub_compact,wire_length_um,563661
ivh_hub_deep,bench_ingress_latency_cycles,6
ivh_hub_deep,bench_messages_per_16_cycles,15
ivh_hub_deep,bench_sync_latency_cycles,7
ivh_hub_deep,cell_area_um2,8780.02
ivh_hub_deep,core_area_um2,26398
ivh_hub_deep,die_area_um2,27993.6
ivh_hub_deep,excepted_endpoints,152
ivh_hub_deep,exceptions,12
ivh_hub_deep,hold_slack_ns,0.013713
ivh_hub_deep,max_delays_ns,0.909
ivh_hub_deep,period_ns,0.909
ivh_hub_deep,power_mw,103.041
ivh_hub_deep,setup_slack_ns,0.031934
ivh_hub_deep,synth_cells,37763
ivh_hub_deep,timed_endpoints,73777
ivh_hub_deep,wire_length_um,576995
ivh_hub_flush,bench_ingress_latency_cycles,6
ivh_hub_flush,bench_messages_per_16_cycles,15
ivh_hub_flush,bench_sync_latency_cycles,7
ivh_hub_flush,cell_area_um2,8739.57
ivh_hub_flush,core_area_um2,25067.3
ivh_hub_flush,die_area_um2,26605.1
ivh_hub_flush,excepted_endpoints,152
ivh_hub_flush,exceptions,12
ivh_hub_flush,hold_slack_ns,0.013694
ivh_hub_flush,max_delays_ns,0.909
ivh_hub_flush,period_ns,0.909
ivh_hub_flush,power_mw,169.464
ivh_hub_flush,setup_slack_ns,0.0459
ivh_hub_flush,synth_cells,37215
ivh_hub_flush,timed_endpoints,73573
ivh_hub_flush,wire_length_um,559899
ivh_hub_isolation,bench_ingress_latency_cycles,6
ivh_hub_isolation,bench_messages_per_16_cycles,15
ivh_hub_isolation,bench_sync_latency_cycles,7
ivh_hub_isolation,cell_area_um2,8489.58
ivh_hub_isolation,core_area_um2,25067.3
ivh_hub_isolation,die_area_um2,26605.1
ivh_hub_isolation,excepted_endpoints,152
ivh_hub_isolation,exceptions,12
ivh_hub_isolation,hold_slack_ns,0.011374
ivh_hub_isolation,max_delays_ns,1
ivh_hub_isolation,period_ns,1
ivh_hub_isolation,power_mw,153.821
ivh_hub_isolation,setup_slack_ns,0.03875
ivh_hub_isolation,synth_cells,38210
ivh_hub_isolation,timed_endpoints,70693
ivh_hub_isolation,wire_length_um,587171
ivh_hub_lp,bench_ingress_latency_cycles,6
ivh_hub_lp,bench_messages_per_16_cycles,15
ivh_hub_lp,bench_sync_latency_cycles,7
ivh_hub_lp,cell_area_um2,8848.7
ivh_hub_lp,core_area_um2,25067.3
ivh_hub_lp,die_area_um2,26605.1
ivh_hub_lp,excepted_endpoints,152
ivh_hub_lp,exceptions,12
ivh_hub_lp,hold_slack_ns,0.012911
ivh_hub_lp,max_delays_ns,0.909
ivh_hub_lp,period_ns,0.909
ivh_hub_lp,power_mw,102.732
ivh_hub_lp,setup_slack_ns,0.07601
ivh_hub_lp,synth_cells,38236
ivh_hub_lp,timed_endpoints,73681
ivh_hub_lp,wire_length_um,565839
