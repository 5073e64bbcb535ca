name,figure,value
ldpc_engine,bench_codeword_cycles,1398
ldpc_engine,bench_cycles,4320
ldpc_engine,bench_workload_end_ns,2555
ldpc_engine,bench_workload_start_ns,1202
ldpc_engine,cell_area_um2,7015.34
ldpc_engine,core_area_um2,21856
ldpc_engine,die_area_um2,22517.4
ldpc_engine,excepted_endpoints,0
ldpc_engine,exceptions,1
ldpc_engine,hold_slack_ns,0.007517
ldpc_engine,period_ns,0.8888
ldpc_engine,power_mw,155.253
ldpc_engine,setup_slack_ns,0.030721
ldpc_engine,synth_cells,49450
ldpc_engine,timed_endpoints,25952
ldpc_engine,wire_length_um,387499
ldpc_top,bench_codeword_cycles,1400
ldpc_top,bench_cycles,4324
ldpc_top,bench_workload_end_ns,2558
ldpc_top,bench_workload_start_ns,1203
ldpc_top,cell_area_um2,4209.98
ldpc_top,core_area_um2,241260
ldpc_top,die_area_um2,243648
ldpc_top,excepted_endpoints,106
ldpc_top,exceptions,8
ldpc_top,hold_slack_ns,0.005314
ldpc_top,max_delays_ns,0.8888
ldpc_top,period_ns,0.8888
ldpc_top,power_mw,1255.83
ldpc_top,setup_slack_ns,-0.000654
ldpc_top,synth_cells,21031
ldpc_top,throughput_gbps,10.4153
ldpc_top,timed_endpoints,30553
ldpc_top,wire_length_um,438049
