name,figure,value
xcor,bench_cycles,10323
xcor,bench_mbist_cycles,2574
xcor,bench_record_latency,10
xcor,bench_record_latency_max,13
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
