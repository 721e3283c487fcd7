name,figure,value
ctu_slice,bench_cycles,18797
ctu_slice,bench_first_chunk_latency,12
ctu_slice,bench_rows_per_cycle,1
ctu_slice,bench_workload_end_ns,13420
ctu_slice,bench_workload_start_ns,8923
ctu_slice,cell_area_um2,9280.97
ctu_slice,core_area_um2,18726.4
ctu_slice,die_area_um2,19338.2
ctu_slice,excepted_endpoints,0
ctu_slice,exceptions,2
ctu_slice,hold_slack_ns,0.011396
ctu_slice,period_ns,0.714
ctu_slice,power_mw,88.8027
ctu_slice,setup_slack_ns,0.030434
ctu_slice,synth_cells,45914
ctu_slice,timed_endpoints,42488
ctu_slice,wire_length_um,654527
