name,figure,value
dpd,bench_idle_end_ns,5294
dpd,bench_idle_start_ns,294
dpd,bench_tx_latency_cycles,9
dpd,bench_tx_msps,983.138
dpd,bench_update_cycles,60270
dpd,bench_workload_end_ns,83459
dpd,bench_workload_start_ns,16379
dpd,cell_area_um2,6820.9
dpd,core_area_um2,19490.3
dpd,die_area_um2,20732.3
dpd,excepted_endpoints,5120
dpd,exceptions,19
dpd,hold_slack_ns,0.009921
dpd,max_delays_ns,13.909
dpd,period_ns,0.909
dpd,power_mw,76.4226
dpd,setup_slack_ns,0.041268
dpd,synth_cells,40926
dpd,timed_endpoints,27994
dpd,wire_length_um,209925
dpd_compact,bench_idle_end_ns,5294
dpd_compact,bench_idle_start_ns,294
dpd_compact,bench_tx_latency_cycles,9
dpd_compact,bench_tx_msps,983.138
dpd_compact,bench_update_cycles,60270
dpd_compact,bench_workload_end_ns,83459
dpd_compact,bench_workload_start_ns,16379
dpd_compact,cell_area_um2,6899.14
dpd_compact,core_area_um2,17396.2
dpd_compact,die_area_um2,17978.9
dpd_compact,die_aspect,1.3981
dpd_compact,excepted_endpoints,5120
dpd_compact,exceptions,19
dpd_compact,hold_slack_ns,0.012382
dpd_compact,max_delays_ns,13.909
dpd_compact,period_ns,0.909
dpd_compact,power_mw,76.6984
dpd_compact,setup_slack_ns,0.040726
dpd_compact,synth_cells,40926
dpd_compact,timed_endpoints,27994
dpd_compact,wire_length_um,220039
dpd_eco1,bench_idle_end_ns,5294
dpd_eco1,bench_idle_start_ns,294
dpd_eco1,bench_tx_latency_cycles,9
dpd_eco1,bench_tx_msps,983.138
dpd_eco1,bench_update_cycles,60206
dpd_eco1,bench_workload_end_ns,80749
dpd_eco1,bench_workload_start_ns,14729
dpd_eco1,cell_area_um2,6717.63
dpd_eco1,core_area_um2,19490.3
dpd_eco1,die_area_um2,20732.3
dpd_eco1,excepted_endpoints,5231
dpd_eco1,exceptions,19
dpd_eco1,hold_slack_ns,0.011606
dpd_eco1,max_delays_ns,13.909
dpd_eco1,period_ns,0.909
dpd_eco1,power_mw,77.0582
dpd_eco1,setup_slack_ns,0.04378
dpd_eco1,synth_cells,41014
dpd_eco1,timed_endpoints,27956
dpd_eco1,wire_length_um,203480
dpd_eco2,bench_idle_end_ns,5294
dpd_eco2,bench_idle_start_ns,294
dpd_eco2,bench_tx_latency_cycles,9
dpd_eco2,bench_tx_msps,983.138
dpd_eco2,bench_update_cycles,60206
dpd_eco2,bench_workload_end_ns,80749
dpd_eco2,bench_workload_start_ns,14729
dpd_eco2,cell_area_um2,6821.3
dpd_eco2,core_area_um2,19490.3
dpd_eco2,die_area_um2,20732.3
dpd_eco2,excepted_endpoints,5231
dpd_eco2,exceptions,19
dpd_eco2,hold_slack_ns,0.011606
dpd_eco2,max_delays_ns,13.909
dpd_eco2,period_ns,0.909
dpd_eco2,power_mw,77.0588
dpd_eco2,setup_slack_ns,0.04378
dpd_eco2,synth_cells,41014
dpd_eco2,timed_endpoints,27956
dpd_eco2,wire_length_um,204015
dpd_eco3,bench_idle_end_ns,5294
dpd_eco3,bench_idle_start_ns,294
dpd_eco3,bench_tx_latency_cycles,9
dpd_eco3,bench_tx_msps,983.138
dpd_eco3,bench_update_cycles,60206
dpd_eco3,bench_workload_end_ns,80749
dpd_eco3,bench_workload_start_ns,14729
dpd_eco3,cell_area_um2,6821.3
dpd_eco3,core_area_um2,19490.3
dpd_eco3,die_area_um2,20732.3
dpd_eco3,excepted_endpoints,5231
dpd_eco3,exceptions,19
dpd_eco3,hold_slack_ns,0.011606
dpd_eco3,max_delays_ns,13.909
dpd_eco3,period_ns,0.909
dpd_eco3,power_mw,77.0593
dpd_eco3,setup_slack_ns,0.043781
dpd_eco3,synth_cells,40615
dpd_eco3,timed_endpoints,27956
dpd_eco3,wire_length_um,204369
dpd_fast,bench_idle_end_ns,4748
dpd_fast,bench_idle_start_ns,271
dpd_fast,bench_tx_latency_cycles,9
dpd_fast,bench_tx_msps,1097.88
dpd_fast,bench_update_cycles,60323
dpd_fast,bench_workload_end_ns,77699
dpd_fast,bench_workload_start_ns,16099
dpd_fast,cell_area_um2,7031.42
dpd_fast,core_area_um2,19490.3
dpd_fast,die_area_um2,20732.3
dpd_fast,die_aspect,1.38587
dpd_fast,excepted_endpoints,5119
dpd_fast,exceptions,19
dpd_fast,hold_slack_ns,0.010794
dpd_fast,max_delays_ns,13.8138
dpd_fast,period_ns,0.8138
dpd_fast,power_mw,84.7129
dpd_fast,setup_slack_ns,0.040508
dpd_fast,synth_cells,42548
dpd_fast,timed_endpoints,27994
dpd_fast,wire_length_um,215446
dpd_lanes2,bench_idle_end_ns,5294
dpd_lanes2,bench_idle_start_ns,294
dpd_lanes2,bench_tx_latency_cycles,9
dpd_lanes2,bench_tx_msps,983.138
dpd_lanes2,bench_update_cycles,32624
dpd_lanes2,bench_workload_end_ns,78919
dpd_lanes2,bench_workload_start_ns,16379
dpd_lanes2,cell_area_um2,7773.91
dpd_lanes2,core_area_um2,19490.3
dpd_lanes2,die_area_um2,20732.3
dpd_lanes2,die_aspect,1.38587
dpd_lanes2,excepted_endpoints,5155
dpd_lanes2,exceptions,19
dpd_lanes2,hold_slack_ns,0.011889
dpd_lanes2,max_delays_ns,13.909
dpd_lanes2,period_ns,0.909
dpd_lanes2,power_mw,75.3344
dpd_lanes2,setup_slack_ns,0.042008
dpd_lanes2,synth_cells,46640
dpd_lanes2,timed_endpoints,30442
dpd_lanes2,wire_length_um,244095
