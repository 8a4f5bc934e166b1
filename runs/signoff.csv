name,figure,value
lanner_pifo,bench_array_depth,48
lanner_pifo,bench_cycles,4926
lanner_pifo,bench_dequeue_rate_pct,100
lanner_pifo,bench_eligible_latency_cycles,7
lanner_pifo,bench_insert_rate_pct,100
lanner_pifo,bench_single_flow_rate_pct,50
lanner_pifo,bench_window_end_ns,4914
lanner_pifo,bench_window_start_ns,1581
lanner_pifo,cell_area_um2,10460.1
lanner_pifo,core_area_um2,25716.8
lanner_pifo,die_area_um2,27200.4
lanner_pifo,excepted_endpoints,0
lanner_pifo,exceptions,1
lanner_pifo,hold_slack_ns,0.003838
lanner_pifo,period_ns,1.111
lanner_pifo,power_mw,101.727
lanner_pifo,setup_slack_ns,0.005706
lanner_pifo,synth_cells,67062
lanner_pifo,timed_endpoints,40852
lanner_pifo,wire_length_um,585250
lanner_pifo_b0,bench_array_depth,48
lanner_pifo_b0,bench_cycles,4926
lanner_pifo_b0,bench_dequeue_rate_pct,100
lanner_pifo_b0,bench_eligible_latency_cycles,7
lanner_pifo_b0,bench_insert_rate_pct,100
lanner_pifo_b0,bench_single_flow_rate_pct,50
lanner_pifo_b0,bench_window_end_ns,4914
lanner_pifo_b0,bench_window_start_ns,1581
lanner_pifo_b0,cell_area_um2,10546.5
lanner_pifo_b0,core_area_um2,25716.8
lanner_pifo_b0,die_area_um2,27200.4
lanner_pifo_b0,excepted_endpoints,0
lanner_pifo_b0,exceptions,2
lanner_pifo_b0,hold_slack_ns,0.00202
lanner_pifo_b0,moved_pct_of_a0,0.298682
lanner_pifo_b0,period_ns,1.111
lanner_pifo_b0,power_mw,101.454
lanner_pifo_b0,setup_slack_ns,0.006391
lanner_pifo_b0,synth_cells,80353
lanner_pifo_b0,timed_endpoints,33174
lanner_pifo_b0,wire_length_um,582430
