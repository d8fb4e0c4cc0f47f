name,figure,value
xcor,bench_cycles,10323
xcor,bench_mbist_cycles,2574
xcor,bench_record_latency,10
xcor,bench_record_latency_max,13
xcor,bench_release_queue_max,7
xcor,bench_throughput_milli,1000
xcor,bench_workload_end_ns,8715
xcor,bench_workload_start_ns,1187
xcor,cell_area_um2,6934.87
xcor,core_area_um2,20393.9
xcor,die_area_um2,21052.9
xcor,excepted_endpoints,0
xcor,exceptions,9
xcor,hold_slack_ns,0.006217
xcor,period_ns,0.94118
xcor,power_mw,80.7163
xcor,setup_slack_ns,0.0289
xcor,synth_cells,36656
xcor,timed_endpoints,57217
xcor,wire_length_um,330776
xcor-1g2,bench_cycles,10323
xcor-1g2,bench_mbist_cycles,2574
xcor-1g2,bench_record_latency,10
xcor-1g2,bench_record_latency_max,13
xcor-1g2,bench_release_queue_max,7
xcor-1g2,bench_storm_idle_permille,168
xcor-1g2,bench_storm_light_idle_permille,793
xcor-1g2,bench_storm_light_ready_low_max,1
xcor-1g2,bench_storm_light_retire_clocks,2757
xcor-1g2,bench_storm_light_throughput_milli,999
xcor-1g2,bench_storm_ready_low_max,1
xcor-1g2,bench_storm_retire_clocks,6630
xcor-1g2,bench_storm_throughput_milli,999
xcor-1g2,bench_throughput_milli,1000
xcor-1g2,bench_workload_end_ns,7714
xcor-1g2,bench_workload_start_ns,1050
xcor-1g2,cell_area_um2,7044.92
xcor-1g2,core_area_um2,20393.9
xcor-1g2,die_area_um2,21052.9
xcor-1g2,excepted_endpoints,0
xcor-1g2,exceptions,9
xcor-1g2,hold_slack_ns,0.005586
xcor-1g2,period_ns,0.83333
xcor-1g2,power_mw,91.4173
xcor-1g2,setup_slack_ns,0.013051
xcor-1g2,synth_cells,37898
xcor-1g2,timed_endpoints,57223
xcor-1g2,wire_length_um,338517
xcor-2v1,bench_cycles,10323
xcor-2v1,bench_mbist_cycles,2574
xcor-2v1,bench_record_latency,10
xcor-2v1,bench_record_latency_max,13
xcor-2v1,bench_release_queue_max,7
xcor-2v1,bench_storm_idle_permille,168
xcor-2v1,bench_storm_light_idle_permille,793
xcor-2v1,bench_storm_light_ready_low_max,1
xcor-2v1,bench_storm_light_retire_clocks,2757
xcor-2v1,bench_storm_light_throughput_milli,999
xcor-2v1,bench_storm_ready_low_max,1
xcor-2v1,bench_storm_retire_clocks,6630
xcor-2v1,bench_storm_throughput_milli,999
xcor-2v1,bench_throughput_milli,1000
xcor-2v1,bench_workload_end_ns,7714
xcor-2v1,bench_workload_start_ns,1050
xcor-2v1,cell_area_um2,7193.28
xcor-2v1,core_area_um2,20393.9
xcor-2v1,die_area_um2,21052.9
xcor-2v1,excepted_endpoints,0
xcor-2v1,exceptions,9
xcor-2v1,hold_slack_ns,0.002868
xcor-2v1,period_ns,0.83333
xcor-2v1,power_mw,92.0886
xcor-2v1,setup_slack_ns,0.01967
xcor-2v1,synth_cells,37898
xcor-2v1,timed_endpoints,57223
xcor-2v1,wire_length_um,340364
xcor-3v0,bench_cycles,10323
xcor-3v0,bench_mbist_cycles,2574
xcor-3v0,bench_record_latency,10
xcor-3v0,bench_record_latency_max,13
xcor-3v0,bench_release_queue_max,7
xcor-3v0,bench_storm_idle_permille,168
xcor-3v0,bench_storm_light_idle_permille,793
xcor-3v0,bench_storm_light_ready_low_max,1
xcor-3v0,bench_storm_light_retire_clocks,2757
xcor-3v0,bench_storm_light_throughput_milli,999
xcor-3v0,bench_storm_ready_low_max,1
xcor-3v0,bench_storm_retire_clocks,6630
xcor-3v0,bench_storm_throughput_milli,999
xcor-3v0,bench_throughput_milli,1000
xcor-3v0,bench_workload_end_ns,7714
xcor-3v0,bench_workload_start_ns,1050
xcor-3v0,cell_area_um2,7152.03
xcor-3v0,core_area_um2,17053.4
xcor-3v0,die_area_um2,17860.5
xcor-3v0,excepted_endpoints,0
xcor-3v0,exceptions,9
xcor-3v0,hold_slack_ns,0.004657
xcor-3v0,period_ns,0.83333
xcor-3v0,power_mw,91.7435
xcor-3v0,setup_slack_ns,0.008784
xcor-3v0,synth_cells,37898
xcor-3v0,timed_endpoints,57223
xcor-3v0,wire_length_um,330447
xcor-3v1,bench_cycles,10323
xcor-3v1,bench_mbist_cycles,2574
xcor-3v1,bench_model_trace_pauses,1
xcor-3v1,bench_record_latency,10
xcor-3v1,bench_record_latency_ahead_max,18
xcor-3v1,bench_record_latency_max,13
xcor-3v1,bench_release_meeting_pauses,0
xcor-3v1,bench_release_meetings,28
xcor-3v1,bench_release_queue_max,8
xcor-3v1,bench_storm_idle_permille,166
xcor-3v1,bench_storm_light_idle_permille,815
xcor-3v1,bench_storm_light_ready_low_max,0
xcor-3v1,bench_storm_light_retire_clocks,2708
xcor-3v1,bench_storm_light_throughput_milli,1000
xcor-3v1,bench_storm_ready_low_max,0
xcor-3v1,bench_storm_retire_clocks,6578
xcor-3v1,bench_storm_throughput_milli,1000
xcor-3v1,bench_throughput_milli,1000
xcor-3v1,bench_workload_end_ns,7714
xcor-3v1,bench_workload_start_ns,1050
xcor-3v1,cell_area_um2,7152.03
xcor-3v1,core_area_um2,17053.4
xcor-3v1,die_area_um2,17860.5
xcor-3v1,excepted_endpoints,0
xcor-3v1,exceptions,9
xcor-3v1,hold_slack_ns,0.004657
xcor-3v1,period_ns,0.83333
xcor-3v1,power_mw,91.7436
xcor-3v1,setup_slack_ns,0.008784
xcor-3v1,synth_cells,37469
xcor-3v1,timed_endpoints,57223
xcor-3v1,wire_length_um,330478
xcor-3v3,bench_ager_slot_placements,10
xcor-3v3,bench_cycles,10323
xcor-3v3,bench_mbist_cycles,2574
xcor-3v3,bench_mbist_wait_cycles_max,2601
xcor-3v3,bench_model_trace_pauses,0
xcor-3v3,bench_record_latency,10
xcor-3v3,bench_record_latency_ahead_max,18
xcor-3v3,bench_record_latency_max,13
xcor-3v3,bench_release_any_way_pauses,0
xcor-3v3,bench_release_meeting_pauses,0
xcor-3v3,bench_release_meetings,28
xcor-3v3,bench_release_queue_max,11
xcor-3v3,bench_small_io_held_clocks,0
xcor-3v3,bench_small_io_window_min,1000
xcor-3v3,bench_storm_dense_idle_permille,326
xcor-3v3,bench_storm_dense_ready_low_max,0
xcor-3v3,bench_storm_dense_retire_clocks,4851
xcor-3v3,bench_storm_dense_throughput_milli,1000
xcor-3v3,bench_storm_idle_permille,151
xcor-3v3,bench_storm_light_idle_permille,817
xcor-3v3,bench_storm_light_ready_low_max,0
xcor-3v3,bench_storm_light_retire_clocks,2696
xcor-3v3,bench_storm_light_throughput_milli,1000
xcor-3v3,bench_storm_ready_low_max,0
xcor-3v3,bench_storm_retire_clocks,6746
xcor-3v3,bench_storm_throughput_milli,1000
xcor-3v3,bench_throughput_milli,1000
xcor-3v3,bench_workload_end_ns,7714
xcor-3v3,bench_workload_start_ns,1050
xcor-3v3,cell_area_um2,7226.81
xcor-3v3,core_area_um2,17053.4
xcor-3v3,die_area_um2,17860.5
xcor-3v3,excepted_endpoints,0
xcor-3v3,exceptions,8
xcor-3v3,hold_slack_ns,0.00188
xcor-3v3,period_ns,0.83333
xcor-3v3,power_mw,92.0195
xcor-3v3,setup_slack_ns,0.011764
xcor-3v3,synth_cells,38177
xcor-3v3,timed_endpoints,57485
xcor-3v3,wire_length_um,327708
xcor-eco1,bench_cycles,10323
xcor-eco1,bench_mbist_cycles,2574
xcor-eco1,bench_record_latency,10
xcor-eco1,bench_record_latency_max,13
xcor-eco1,bench_release_queue_max,7
xcor-eco1,bench_storm_idle_permille,168
xcor-eco1,bench_storm_light_idle_permille,793
xcor-eco1,bench_storm_light_ready_low_max,1
xcor-eco1,bench_storm_light_retire_clocks,2757
xcor-eco1,bench_storm_light_throughput_milli,999
xcor-eco1,bench_storm_ready_low_max,1
xcor-eco1,bench_storm_retire_clocks,6630
xcor-eco1,bench_storm_throughput_milli,999
xcor-eco1,bench_throughput_milli,1000
xcor-eco1,bench_workload_end_ns,8715
xcor-eco1,bench_workload_start_ns,1187
xcor-eco1,cell_area_um2,6948.52
xcor-eco1,core_area_um2,20393.9
xcor-eco1,die_area_um2,21052.9
xcor-eco1,excepted_endpoints,0
xcor-eco1,exceptions,9
xcor-eco1,hold_slack_ns,0.006228
xcor-eco1,period_ns,0.94118
xcor-eco1,power_mw,80.7395
xcor-eco1,setup_slack_ns,0.028871
xcor-eco1,synth_cells,36614
xcor-eco1,timed_endpoints,57217
xcor-eco1,wire_length_um,332610
