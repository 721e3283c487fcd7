name,figure,value
ctu_slice,bench_cycles,18797
ctu_slice,bench_first_chunk_latency,12
ctu_slice,bench_rows_per_cycle,1
ctu_slice,bench_workload_end_ns,13420
ctu_slice,bench_workload_start_ns,8923
ctu_slice,cell_area_um2,9482.06
ctu_slice,core_area_um2,18726.4
ctu_slice,die_area_um2,19338.2
ctu_slice,excepted_endpoints,0
ctu_slice,exceptions,2
ctu_slice,hold_slack_ns,0.012425
ctu_slice,period_ns,0.714
ctu_slice,power_mw,89.0521
ctu_slice,setup_slack_ns,0.031226
ctu_slice,synth_cells,45914
ctu_slice,timed_endpoints,42488
ctu_slice,wire_length_um,664709
scupper_ctu,bench_cycles,18797
scupper_ctu,bench_first_chunk_latency,12
scupper_ctu,bench_rows_per_cycle,1
scupper_ctu,bench_workload_end_ns,13420
scupper_ctu,bench_workload_start_ns,8923
scupper_ctu,cell_area_um2,13311.2
scupper_ctu,core_area_um2,36643.6
scupper_ctu,die_area_um2,125561
scupper_ctu,hold_slack_ns,0.006981
scupper_ctu,period_ns,0.714
scupper_ctu,power_mw,437.291
scupper_ctu,setup_slack_ns,0.001934
scupper_ctu,synth_cells,50484
scupper_ctu,wire_length_um,1.14203e+06
