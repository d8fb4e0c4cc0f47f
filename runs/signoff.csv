name,figure,value
xcor,bench_cycles,9659
xcor,bench_mbist_cycles,2574
xcor,bench_record_latency,10
xcor,bench_record_latency_max,13
xcor,bench_throughput_milli,1000
xcor,bench_workload_end_ns,8715
xcor,bench_workload_start_ns,1187
xcor,cell_area_um2,6264.92
xcor,core_area_um2,19317.9
xcor,die_area_um2,19959.4
xcor,excepted_endpoints,0
xcor,exceptions,9
xcor,hold_slack_ns,0.010359
xcor,period_ns,0.94118
xcor,power_mw,80.7463
xcor,setup_slack_ns,0.030104
xcor,synth_cells,32655
xcor,timed_endpoints,52633
xcor,wire_length_um,293731
